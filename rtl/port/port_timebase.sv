module port_timebase
  import ct_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic       enable,
  input  logic       frame_strobe,
  input  logic       frame_parity,

  output logic       time_valid,
  output logic [8:0] tx_count,
  output logic       tx_parity,
  output logic       tx_high,
  output logic       tx_previous,
  output logic [8:0] rx_count,
  output logic       rx_parity
);

  // the TX view runs three cycles ahead and the RX view one cycle ahead, so
  // each compare against T or D lands on the cycle its registered action needs
  localparam int TX_LEAD = 3;
  localparam int RX_LEAD = 1;
  localparam int STROBE_POSITION = FRAME_STROBE_DELAY + 1;
  localparam logic [8:0] LAST_POSITION = 9'(FRAME_CYCLES - 1);
  localparam logic [8:0] TX_STROBE_COUNT = 9'(STROBE_POSITION + TX_LEAD);
  localparam logic [8:0] RX_STROBE_COUNT = 9'(STROBE_POSITION + RX_LEAD);

  logic       strobe_q;
  logic       strobe_parity_q;
  logic       started_q;
  logic       strobe_seen_q;
  logic [8:0] tx_count_q;
  logic       tx_parity_q;
  logic       tx_high_q;
  logic       tx_previous_q;
  logic [8:0] rx_count_q;
  logic       rx_parity_q;

  // boundary registers
  always_ff @(posedge clk) begin
    strobe_q        <= frame_strobe;
    strobe_parity_q <= frame_parity;
  end

  // position in the current pair of frames, reloaded at every strobe
  assign time_valid = !reset && (started_q || strobe_q);
  assign tx_count   = strobe_q ? TX_STROBE_COUNT : tx_count_q;
  assign tx_parity  = strobe_q ? strobe_parity_q : tx_parity_q;
  assign tx_high    = strobe_q ? tx_high_q ^ (tx_parity_q && !strobe_parity_q) : tx_high_q;
  assign rx_count   = strobe_q ? RX_STROBE_COUNT : rx_count_q;
  assign rx_parity  = strobe_q ? strobe_parity_q : rx_parity_q;

  // the count stops with the region's clock while the port is disabled, so an enabled port
  // waits for the next strobe
  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      started_q <= 1'b0;
    end else if (strobe_q) begin
      started_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_count == LAST_POSITION) begin
      tx_count_q <= '0;
    end else begin
      tx_count_q <= tx_count + 9'd1;
    end
  end

  // the TX frame count carries a second bit, so that the FIFO can tell three frames apart
  // when T reaches past one frame; it holds 0 until the strobe that starts the count, since
  // the first words can arrive ahead of it
  always_ff @(posedge clk) begin
    if (!time_valid) begin
      tx_parity_q <= 1'b0;
      tx_high_q   <= 1'b0;
    end else if (tx_count == LAST_POSITION) begin
      tx_parity_q <= !tx_parity;
      tx_high_q   <= tx_high ^ tx_parity;
    end else begin
      tx_parity_q <= tx_parity;
      tx_high_q   <= tx_high;
    end
  end

  // a link frame that starts one frame late needs the frame before it, and the strobe of
  // frame 0 reaches every port
  assign tx_previous = tx_previous_q || (strobe_q && strobe_seen_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_seen_q <= 1'b0;
    end else if (strobe_q) begin
      strobe_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_previous_q <= 1'b0;
    end else if (tx_previous || (started_q && tx_count == LAST_POSITION)) begin
      tx_previous_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_count == LAST_POSITION) begin
      rx_count_q  <= '0;
      rx_parity_q <= !rx_parity;
    end else begin
      rx_count_q  <= rx_count + 9'd1;
      rx_parity_q <= rx_parity;
    end
  end

endmodule
