module port_elastic #(
  parameter int DEPTH = 32
) (
  input  logic        scan_enable,

  input  logic        write_clk,
  input  logic        write_reset,
  input  logic [31:0] write_data,
  input  logic        write_mark,

  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        read,
  input  logic        jump,
  output logic        available,
  output logic        near_full,
  output logic        read_valid,
  output logic        read_mark,
  output logic [31:0] read_data
);

  // pointers count through the middle 2 x DEPTH codes of the reflected Gray
  // sequence, whose ends differ in one bit, so the wrap is a one-bit step too
  localparam int CODE_WIDTH = $clog2(2 * DEPTH);
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int OFFSET = ((1 << CODE_WIDTH) - 2 * DEPTH) / 2;
  localparam logic [CODE_WIDTH-1:0] FIRST_CODE = CODE_WIDTH'(OFFSET);
  localparam logic [CODE_WIDTH-1:0] LAST_CODE = CODE_WIDTH'(OFFSET + 2 * DEPTH - 1);
  localparam logic [ADDRESS_WIDTH-1:0] LAST_ADDRESS = ADDRESS_WIDTH'(DEPTH - 1);

  // the reader sees the write pointer about four cycles late, so the buffer
  // counts as full six entries early, before the writer can reach unread data
  localparam logic signed [CODE_WIDTH:0] FULL_LEVEL = (CODE_WIDTH + 1)'(DEPTH - 6);
  localparam logic signed [CODE_WIDTH:0] FULL_LEVEL_WRAPPED = (CODE_WIDTH + 1)'(DEPTH - 6 - 2 * DEPTH);

  if ((DEPTH % 2) != 0 || DEPTH < 24 || DEPTH > 48) begin : depth_check
    $error("ELASTIC_DEPTH must be even and within 24 to 48, not %0d", DEPTH);
  end

  logic [32:0] entry_store [DEPTH];

  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [CODE_WIDTH-1:0]    write_code;
  logic [CODE_WIDTH-1:0]    write_code_next;
  logic [CODE_WIDTH-1:0]    write_gray;
  logic [CODE_WIDTH-1:0]    write_gray_next;
  logic [CODE_WIDTH-1:0]    write_step;

  logic [CODE_WIDTH-1:0]    write_gray_read;
  logic [CODE_WIDTH-1:0]    write_code_read;
  logic [CODE_WIDTH-1:0]    write_code_q;
  logic [CODE_WIDTH-1:0]    write_index;
  logic                     write_wrapped;
  logic [CODE_WIDTH-1:0]    jump_code;
  logic [ADDRESS_WIDTH-1:0] jump_address;
  logic signed [CODE_WIDTH:0] level;
  logic signed [CODE_WIDTH:0] level_q;

  logic [CODE_WIDTH-1:0]    read_code;
  logic [DEPTH-1:0]         read_select;
  logic [DEPTH-1:0]         jump_select;
  logic [32:0]              read_entry;

  // write side, one entry every cycle out of reset
  assign write_code_next = (write_code == LAST_CODE) ? FIRST_CODE : write_code + 1'b1;
  assign write_gray_next = write_code_next ^ (write_code_next >> 1);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : entry_gen
    logic entry_clock;

    ct_clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (!write_reset && (write_address == ADDRESS_WIDTH'(entry))),
      .test_enable (scan_enable),
      .gclk        (entry_clock)
    );

    logic [32:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= {write_mark, write_data};
    end

    assign entry_store[entry] = stored;
  end

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_address <= '0;
      write_code    <= FIRST_CODE;
      write_gray    <= FIRST_CODE ^ (FIRST_CODE >> 1);
    end else begin
      write_address <= (write_address == LAST_ADDRESS) ? '0 : write_address + 1'b1;
      write_code    <= write_code_next;
      write_gray    <= write_gray_next;
    end
  end

  // every step of the write pointer, the wrap included, changes one bit
  // The check is made on the code sequence itself, for every code in range,
  // so that a random start before reset cannot trip it.
  assign write_step = write_gray_next ^ (write_code ^ (write_code >> 1));

  always @(posedge write_clk) begin
    if (write_code >= FIRST_CODE && write_code <= LAST_CODE) begin
      write_step_one_bit : assert ((write_step != '0) && ((write_step & (write_step - 1'b1)) == '0));
    end
  end

  // write pointer into the read clock
  ct_sync2 #(
    .WIDTH (CODE_WIDTH)
  ) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_read)
  );

  port_gray_to_binary #(
    .WIDTH (CODE_WIDTH)
  ) u_write_code_decode (
    .gray   (write_gray_read),
    .binary (write_code_read)
  );

  always_ff @(posedge read_clk) begin
    write_code_q <= write_code_read;
  end

  // restart point for a new search, one cycle behind
  assign write_index   = write_code_q - CODE_WIDTH'(OFFSET);
  assign write_wrapped = write_index >= CODE_WIDTH'(DEPTH);

  always_ff @(posedge read_clk) begin
    jump_code    <= write_code_q;
    jump_address <= ADDRESS_WIDTH'(write_wrapped ? write_index - CODE_WIDTH'(DEPTH) : write_index);
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      jump_select[entry] = jump_address == ADDRESS_WIDTH'(entry);
    end
  end

  // fill level seen by the reader
  assign available = !read_reset && (write_code_q != read_code);
  assign level     = $signed({1'b0, write_code_q}) - $signed({1'b0, read_code});

  always_ff @(posedge read_clk) begin
    level_q   <= level;
    near_full <= (level_q >= FULL_LEVEL) || (level_q[CODE_WIDTH] && (level_q >= FULL_LEVEL_WRAPPED));
  end

  // read side
  always_comb begin
    read_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_entry = read_entry | (entry_store[entry] & {33{read_select[entry]}});
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_code   <= FIRST_CODE;
      read_select <= DEPTH'(1);
      read_valid  <= 1'b0;
    end else if (jump) begin
      read_code   <= jump_code;
      read_select <= jump_select;
      read_valid  <= 1'b0;
    end else if (read) begin
      read_code   <= (read_code == LAST_CODE) ? FIRST_CODE : read_code + 1'b1;
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      read_valid  <= 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read && !jump && !read_reset) begin
      {read_mark, read_data} <= read_entry;
    end
  end

endmodule
