module port_config
  import ct_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        cfg_commit,

  input  logic        tx_boundary,
  input  logic        rx_boundary,
  input  logic        tx_busy,
  input  logic        rx_busy,

  output logic        tx_enable,
  output logic [8:0]  tx_offset_low,
  output logic        tx_offset_high,
  output logic [79:1] tx_slots,
  output logic        rx_enable,
  output logic [8:0]  rx_delay_low,
  output logic        rx_delay_high,
  output logic [79:1] rx_slots,

  output logic        status_busy
);

  // reset slot table
  function automatic logic [79:1] reset_slots();
    logic [79:1] slots;
    for (int slot = 1; slot < SLOTS; slot++) begin
      slots[slot] = (slot % 5) != 0;
    end
    return slots;
  endfunction

  localparam logic [79:1] RESET_SLOTS = reset_slots();
  localparam logic [9:0]  FRAME_LENGTH = 10'(FRAME_CYCLES);
  localparam logic        RESET_OFFSET_HIGH = RESET_TX_OFFSET >= FRAME_LENGTH;
  localparam logic [8:0]  RESET_OFFSET_LOW = 9'(RESET_TX_OFFSET % FRAME_LENGTH);
  localparam logic        RESET_DELAY_HIGH = RESET_LINK_DELAY >= FRAME_LENGTH;
  localparam logic [8:0]  RESET_DELAY_LOW = 9'(RESET_LINK_DELAY % FRAME_LENGTH);

  logic        valid_q;
  logic [7:0]  addr_q;
  logic [31:0] data_q;
  logic        commit_q;

  logic        data_high;
  logic [8:0]  data_low;

  logic        shadow_enable;
  logic [8:0]  shadow_offset_low;
  logic        shadow_offset_high;
  logic [8:0]  shadow_delay_low;
  logic        shadow_delay_high;
  logic [79:1] shadow_tx_slots;
  logic [79:1] shadow_rx_slots;

  logic        tx_pending;
  logic        rx_pending;
  logic        tx_apply;
  logic        rx_apply;

  // boundary registers
  always_ff @(posedge clk) begin
    valid_q  <= cfg_valid;
    addr_q   <= cfg_addr;
    data_q   <= cfg_data;
    commit_q <= cfg_commit;
  end

  // offsets are split into the frame half and the position within the frame
  assign data_high = data_q[9:0] >= FRAME_LENGTH;
  assign data_low  = data_high ? 9'(data_q[9:0] - FRAME_LENGTH) : data_q[8:0];

  // shadow registers
  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_enable      <= 1'b0;
      shadow_offset_low  <= RESET_OFFSET_LOW;
      shadow_offset_high <= RESET_OFFSET_HIGH;
      shadow_delay_low   <= RESET_DELAY_LOW;
      shadow_delay_high  <= RESET_DELAY_HIGH;
      shadow_tx_slots    <= RESET_SLOTS;
      shadow_rx_slots    <= RESET_SLOTS;
    end else if (valid_q) begin
      case (addr_q)
        PORT_ENABLE: begin
          shadow_enable <= data_q[0];
        end
        PORT_TX_OFFSET: begin
          shadow_offset_low  <= data_low;
          shadow_offset_high <= data_high;
        end
        PORT_LINK_DELAY: begin
          shadow_delay_low  <= data_low;
          shadow_delay_high <= data_high;
        end
        PORT_TX_SLOTS: begin
          shadow_tx_slots[31:1] <= data_q[31:1];
        end
        PORT_TX_SLOTS + 8'd1: begin
          shadow_tx_slots[63:32] <= data_q;
        end
        PORT_TX_SLOTS + 8'd2: begin
          shadow_tx_slots[79:64] <= data_q[15:0];
        end
        PORT_RX_SLOTS: begin
          shadow_rx_slots[31:1] <= data_q[31:1];
        end
        PORT_RX_SLOTS + 8'd1: begin
          shadow_rx_slots[63:32] <= data_q;
        end
        PORT_RX_SLOTS + 8'd2: begin
          shadow_rx_slots[79:64] <= data_q[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // pending groups and their apply
  assign tx_apply = tx_pending && tx_boundary;
  assign rx_apply = rx_pending && rx_boundary;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_pending <= 1'b0;
      rx_pending <= 1'b0;
    end else begin
      tx_pending <= commit_q || (tx_pending && !tx_apply);
      rx_pending <= commit_q || (rx_pending && !rx_apply);
    end
  end

  // active TX group
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_enable      <= 1'b0;
      tx_offset_low  <= RESET_OFFSET_LOW;
      tx_offset_high <= RESET_OFFSET_HIGH;
      tx_slots       <= RESET_SLOTS;
    end else if (tx_apply) begin
      tx_enable      <= shadow_enable;
      tx_offset_low  <= shadow_offset_low;
      tx_offset_high <= shadow_offset_high;
      tx_slots       <= shadow_tx_slots;
    end
  end

  // active RX group
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_enable     <= 1'b0;
      rx_delay_low  <= RESET_DELAY_LOW;
      rx_delay_high <= RESET_DELAY_HIGH;
      rx_slots      <= RESET_SLOTS;
    end else if (rx_apply) begin
      rx_enable     <= shadow_enable;
      rx_delay_low  <= shadow_delay_low;
      rx_delay_high <= shadow_delay_high;
      rx_slots      <= shadow_rx_slots;
    end
  end

  // clock request to the top
  always_ff @(posedge clk) begin
    if (reset) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= tx_busy || rx_busy || tx_pending || rx_pending;
    end
  end

endmodule
