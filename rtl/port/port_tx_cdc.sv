module port_tx_cdc (
  input  logic        scan_enable,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_dropped,
  output logic        not_empty,

  input  logic        tx_clk,
  input  logic        tx_reset,
  output logic [31:0] tx0_data,
  output logic [31:0] tx1_data
);

  localparam int DEPTH = 8;

  logic [63:0] beat_store [DEPTH];

  logic [3:0]  write_pointer;
  logic [3:0]  write_gray;
  logic [3:0]  write_pointer_next;
  logic [3:0]  read_gray_core;
  logic [3:0]  read_pointer_core;
  logic        full;
  logic        push;

  logic [3:0]  read_pointer;
  logic [3:0]  read_gray;
  logic [3:0]  read_pointer_next;
  logic [3:0]  write_gray_tx;
  logic [3:0]  write_pointer_tx;
  logic [3:0]  write_pointer_tx_q;
  logic [3:0]  level;
  logic        running;
  logic        read;
  logic [63:0] read_data;
  logic        read_valid;

  // write side in core_clk
  port_gray_to_binary #(
    .WIDTH (4)
  ) u_read_pointer_decode (
    .gray   (read_gray_core),
    .binary (read_pointer_core)
  );

  assign full               = (write_pointer ^ read_pointer_core) == 4'b1000;
  assign push               = write_valid && !full && !core_reset;
  assign write_dropped      = write_valid && (full || core_reset);
  assign not_empty          = write_pointer != read_pointer_core;
  assign write_pointer_next = write_pointer + 4'd1;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : entry_gen
    logic entry_clock;

    ct_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (write_valid && !full && (write_pointer[2:0] == 3'(entry))),
      .test_enable (scan_enable),
      .gclk        (entry_clock)
    );

    logic [63:0] beat;

    always_ff @(posedge entry_clock) begin
      beat <= write_data;
    end

    assign beat_store[entry] = beat;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  ct_sync2 #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  // read side in tx_clk
  ct_sync2 #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk (tx_clk),
    .d   (write_gray),
    .q   (write_gray_tx)
  );

  port_gray_to_binary #(
    .WIDTH (4)
  ) u_write_pointer_decode (
    .gray   (write_gray_tx),
    .binary (write_pointer_tx)
  );

  always_ff @(posedge tx_clk) begin
    write_pointer_tx_q <= write_pointer_tx;
  end

  // reading starts with two beats in hand, so that one late pointer sample
  // cannot starve the lanes in the middle of a stream
  assign level             = write_pointer_tx_q - read_pointer;
  assign read              = !tx_reset && (running ? (level != 4'd0) : (level >= 4'd2));
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      running <= 1'b0;
    end else begin
      running <= read;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge tx_clk) begin
    if (read) begin
      read_data <= beat_store[read_pointer[2:0]];
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
    end
  end

  // lane output registers, zero beats while nothing is read
  always_ff @(posedge tx_clk) begin
    if (tx_reset || !read_valid) begin
      tx0_data <= '0;
      tx1_data <= '0;
    end else begin
      tx0_data <= read_data[31:0];
      tx1_data <= read_data[63:32];
    end
  end

endmodule
