`timescale 1ns/1ps

module ct_tb_peer
  import skara_ct_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        rx0_clk,
  input  logic        rx1_clk,
  output logic [31:0] rx0_data,
  output logic [31:0] rx1_data
);

  initial begin
    rx0_data = '0;
    rx1_data = '0;
  end

  // the peer card runs on its own, so beats flow through every reset of ours
  function automatic logic [31:0] lane_beat(int lane, int at_cycle);
    int offset;
    int shelf;
    logic [63:0] beat;
    offset = at_cycle - (first_frame + peer_delay[PORT] - peer_lead[PORT][lane]);
    shelf = (offset >= 0) ? offset / FRAME_CYCLES : -((FRAME_CYCLES - 1 - offset) / FRAME_CYCLES);
    if (shelf < -PEER_BASE || shelf >= MAX_FRAMES) begin
      return '0;
    end
    beat = peer_beat(PORT, shelf, offset - FRAME_CYCLES * shelf);
    return beat[32*lane +: 32];
  endfunction

  // a beat is chosen at the lane edge and driven half a cycle later
  int cycle_at_edge [2];

  always @(posedge rx0_clk) begin
    cycle_at_edge[0] = cycle;
  end

  always @(posedge rx1_clk) begin
    cycle_at_edge[1] = cycle;
  end

  always @(negedge rx0_clk) begin
    rx0_data <= lane_beat(0, cycle_at_edge[0]);
  end

  always @(negedge rx1_clk) begin
    rx1_data <= lane_beat(1, cycle_at_edge[1]);
  end

endmodule
