module port_timebase
  import ct_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic       frame_strobe,
  input  logic       frame_parity,

  output logic       time_valid,
  output logic [8:0] tx_count,
  output logic       tx_parity,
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
  logic [8:0] tx_count_q;
  logic       tx_parity_q;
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
  assign rx_count   = strobe_q ? RX_STROBE_COUNT : rx_count_q;
  assign rx_parity  = strobe_q ? strobe_parity_q : rx_parity_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      started_q <= 1'b0;
    end else if (strobe_q) begin
      started_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_count == LAST_POSITION) begin
      tx_count_q  <= '0;
      tx_parity_q <= !tx_parity;
    end else begin
      tx_count_q  <= tx_count + 9'd1;
      tx_parity_q <= tx_parity;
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
