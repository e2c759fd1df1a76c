module ct_write_queue #(
  parameter int DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    write_valid,
  input  logic [255:0]            write_data,
  input  logic [5:0]              write_addr,
  input  logic                    write_bank,
  input  logic                    write_tag,
  input  logic                    dequeue,
  input  logic [DEPTH-1:0]        entry_hit,
  output logic [DEPTH-1:0]        entry_valid,
  output logic [DEPTH-1:0]        entry_head,
  output logic [DEPTH-1:0]        entry_mark,
  output logic [DEPTH-1:0]        entry_bank,
  output logic [DEPTH-1:0]        entry_tag,
  output logic [DEPTH-1:0][5:0]   entry_addr,
  output logic [DEPTH-1:0][255:0] entry_data
);

  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] leave;
  logic [DEPTH-1:0] load;

  // a word that finds the queue full is dropped, and its read later reports the word missing
  assign leave = dequeue ? entry_head : '0;
  assign load  = write_valid ? tail & (~entry_valid | leave) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_head  <= DEPTH'(1);
      tail        <= DEPTH'(1);
    end else begin
      entry_valid <= (entry_valid & ~leave) | load;
      if (dequeue) begin
        entry_head <= {entry_head[DEPTH-2:0], entry_head[DEPTH-1]};
      end
      if (load != '0) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (load[entry]) begin
        entry_data[entry] <= write_data;
        entry_addr[entry] <= write_addr;
        entry_bank[entry] <= write_bank;
        entry_tag[entry]  <= write_tag;
      end
      entry_mark[entry] <= load[entry] || (entry_mark[entry] && !entry_hit[entry]);
    end
  end

endmodule
