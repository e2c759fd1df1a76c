module ct_port_entry (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       arrival,
  input  logic       arrival_bank,
  input  logic [1:0] frame,
  input  logic       dequeue,
  input  logic       hit,
  output logic       entry_valid,
  output logic       entry_mark,
  output logic       entry_tag
);

  // words of one received frame are at most 64 cycles apart, and a frame of the same bank
  // follows at least 320 cycles later
  localparam logic [6:0] GAP_LIMIT = 7'd127;

  logic       held;
  logic       mark;
  logic       tag;
  logic       last_bank;
  logic [6:0] gap;
  logic       new_frame;
  logic       frame_tag;

  // the partition gives only the bank, so a received frame takes the tag of the latest
  // ingest frame of that parity when its first word arrives
  assign new_frame = arrival_bank != last_bank || gap == GAP_LIMIT;
  assign frame_tag = frame[1] ^ (arrival_bank && !frame[0]);

  assign entry_valid = arrival || held;
  assign entry_mark  = arrival || mark;
  assign entry_tag   = arrival ? (new_frame ? frame_tag : tag) : tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held      <= 1'b0;
      last_bank <= 1'b0;
      gap       <= GAP_LIMIT;
    end else begin
      held <= entry_valid && !dequeue;
      if (arrival) begin
        last_bank <= arrival_bank;
        gap       <= '0;
      end else if (gap != GAP_LIMIT) begin
        gap <= gap + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    mark <= entry_mark && !hit;
    tag  <= entry_tag;
  end

endmodule
