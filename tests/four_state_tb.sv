`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES  = 100;

  // clocks at 1.0 GHz with fixed phases, scan_clk at 100 MHz
  logic       core_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic [3:0] tx_clk = '0;
  logic [7:0] rx_clk = '0;

  always #0.5 core_clk = !core_clk;
  always #5.0 scan_clk = !scan_clk;

  for (genvar port = 0; port < 4; port++) begin : lane_clocks
    initial begin
      #(0.13 + 0.21 * port);
      forever #0.5 tx_clk[port] = !tx_clk[port];
    end
    for (genvar lane = 0; lane < 2; lane++) begin : rx
      initial begin
        #(0.07 + 0.11 * (2 * port + lane));
        forever #0.5 rx_clk[2 * port + lane] = !rx_clk[2 * port + lane];
      end
    end
  end

  logic        core_rst_n = 1'b0;
  logic [3:0]  tx_rst_n = '0;
  logic [7:0]  rx_rst_n = '0;

  logic         beam_valid;
  logic         beam_sof;
  logic         beam_eof;
  logic [4:0]   beam_error;
  logic [255:0] beam_data;
  logic         weight_out_valid;
  logic [511:0] weight_out_data;
  logic [3:0][31:0] tx0_data;
  logic [3:0][31:0] tx1_data;
  logic [19:0]  scan_out;
  logic [1:0]   config_error;

  skara_ct dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .frame_pulse      (1'b0),
    .ingest_valid     (1'b0),
    .ingest_config    (1'b0),
    .ingest_data      (256'd0),
    .weight_in_valid  (1'b0),
    .weight_in_data   (512'd0),
    .beam_valid       (beam_valid),
    .beam_sof         (beam_sof),
    .beam_eof         (beam_eof),
    .beam_error       (beam_error),
    .beam_data        (beam_data),
    .weight_out_valid (weight_out_valid),
    .weight_out_data  (weight_out_data),
    .p0_tx_clk        (tx_clk[0]),
    .p0_tx_rst_n      (tx_rst_n[0]),
    .p0_tx0_data      (tx0_data[0]),
    .p0_tx1_data      (tx1_data[0]),
    .p0_rx0_clk       (rx_clk[0]),
    .p0_rx0_rst_n     (rx_rst_n[0]),
    .p0_rx0_data      (32'd0),
    .p0_rx1_clk       (rx_clk[1]),
    .p0_rx1_rst_n     (rx_rst_n[1]),
    .p0_rx1_data      (32'd0),
    .p1_tx_clk        (tx_clk[1]),
    .p1_tx_rst_n      (tx_rst_n[1]),
    .p1_tx0_data      (tx0_data[1]),
    .p1_tx1_data      (tx1_data[1]),
    .p1_rx0_clk       (rx_clk[2]),
    .p1_rx0_rst_n     (rx_rst_n[2]),
    .p1_rx0_data      (32'd0),
    .p1_rx1_clk       (rx_clk[3]),
    .p1_rx1_rst_n     (rx_rst_n[3]),
    .p1_rx1_data      (32'd0),
    .p2_tx_clk        (tx_clk[2]),
    .p2_tx_rst_n      (tx_rst_n[2]),
    .p2_tx0_data      (tx0_data[2]),
    .p2_tx1_data      (tx1_data[2]),
    .p2_rx0_clk       (rx_clk[4]),
    .p2_rx0_rst_n     (rx_rst_n[4]),
    .p2_rx0_data      (32'd0),
    .p2_rx1_clk       (rx_clk[5]),
    .p2_rx1_rst_n     (rx_rst_n[5]),
    .p2_rx1_data      (32'd0),
    .p3_tx_clk        (tx_clk[3]),
    .p3_tx_rst_n      (tx_rst_n[3]),
    .p3_tx0_data      (tx0_data[3]),
    .p3_tx1_data      (tx1_data[3]),
    .p3_rx0_clk       (rx_clk[6]),
    .p3_rx0_rst_n     (rx_rst_n[6]),
    .p3_rx0_data      (32'd0),
    .p3_rx1_clk       (rx_clk[7]),
    .p3_rx1_rst_n     (rx_rst_n[7]),
    .p3_rx1_data      (32'd0),
    .scan_clk         (scan_clk),
    .scan_mode        (1'b0),
    .scan_enable      (1'b0),
    .scan_in          (20'd0),
    .scan_out         (scan_out),
    .config_error     (config_error)
  );

  int checked = 0;
  int unknown = 0;

  task automatic check(string name, logic [31:0] value, int cycle);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("four_state FAIL: %s is %b in cycle %0d after reset", name, value, cycle);
      end
    end
  endtask

  initial begin
    // every reset held for 16 cycles of its clock, then released together
    #(RESET_CYCLES * 1.0 + 0.3);
    core_rst_n = 1'b1;
    tx_rst_n   = '1;
    rx_rst_n   = '1;
    $display("four_state: resets released at %0.1f ns after %0d cycles", $realtime, RESET_CYCLES);

    // control outputs sampled in the middle of every core_clk cycle
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge core_clk);
      check("beam_valid", beam_valid, cycle);
      check("beam_sof", beam_sof, cycle);
      check("beam_eof", beam_eof, cycle);
      check("beam_error", beam_error, cycle);
      check("weight_out_valid", weight_out_valid, cycle);
      check("config_error", config_error, cycle);
      for (int port = 0; port < 4; port++) begin
        check($sformatf("p%0d_tx0_data", port), tx0_data[port], cycle);
        check($sformatf("p%0d_tx1_data", port), tx1_data[port], cycle);
      end
    end

    $display("four_state: %0d idle cycles, %0d samples of 14 control outputs, %0d unknown", IDLE_CYCLES, checked, unknown);
    if (unknown == 0) begin
      $display("four_state PASS");
    end else begin
      $display("four_state FAIL: %0d unknown samples", unknown);
    end
    $finish;
  end

endmodule
