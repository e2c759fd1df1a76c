`timescale 1ns/1ps

module scan_shift_tb;

  parameter bit TOP = 1'b0;
  localparam int CHAINS = TOP ? 20 : 4;
  localparam int MAX_CYCLES = 20000;
  localparam int OVERLAP = 64;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift mode: scan_clk on the core clock pin, lane clocks stopped
  if (TOP) begin : top_level
    skara_ct dut (
      .core_clk     (1'b0),
      .core_rst_n   (1'b1),
      .p0_tx_clk    (1'b0),
      .p0_tx_rst_n  (1'b1),
      .p0_rx0_clk   (1'b0),
      .p0_rx0_rst_n (1'b1),
      .p0_rx1_clk   (1'b0),
      .p0_rx1_rst_n (1'b1),
      .p1_tx_clk    (1'b0),
      .p1_tx_rst_n  (1'b1),
      .p1_rx0_clk   (1'b0),
      .p1_rx0_rst_n (1'b1),
      .p1_rx1_clk   (1'b0),
      .p1_rx1_rst_n (1'b1),
      .p2_tx_clk    (1'b0),
      .p2_tx_rst_n  (1'b1),
      .p2_rx0_clk   (1'b0),
      .p2_rx0_rst_n (1'b1),
      .p2_rx1_clk   (1'b0),
      .p2_rx1_rst_n (1'b1),
      .p3_tx_clk    (1'b0),
      .p3_tx_rst_n  (1'b1),
      .p3_rx0_clk   (1'b0),
      .p3_rx0_rst_n (1'b1),
      .p3_rx1_clk   (1'b0),
      .p3_rx1_rst_n (1'b1),
      .scan_clk     (clock),
      .scan_mode    (1'b1),
      .scan_enable  (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end else begin : partition
    ct_port dut (
      .core_clk    (clock),
      .core_rst_n  (1'b1),
      .tx_clk      (1'b0),
      .tx_rst_n    (1'b1),
      .rx0_clk     (1'b0),
      .rx0_rst_n   (1'b1),
      .rx1_clk     (1'b0),
      .rx1_rst_n   (1'b1),
      .scan_mode   (1'b1),
      .scan_enable (1'b1),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end

  always #5.0 clock = !clock;

  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;
  int longest = 0;
  int failures = 0;
  int found;
  bit found_flip;
  int value;
  int seed = 20261225;
  logic pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  function automatic string sense(bit flip);
    return flip ? "inverted" : "not inverted";
  endfunction

  // scan_out against the pattern, delayed and maybe inverted
  function automatic bit follows(int chain, bit flip, int delay);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (pattern[chain][cycle - delay] ^ flip)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_shift FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan_shift FAIL: no polarity for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + 2 * OVERLAP;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift FAIL: a chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end

    // one random bit a chain each cycle, captured at the rising edge
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    $display("scan_shift: %0d chains, %0d shift cycles on scan_clk", CHAINS, cycles);

    for (int chain = 0; chain < CHAINS; chain++) begin
      found = -1;
      found_flip = 1'b0;
      if (follows(chain, invert[chain], length[chain])) begin
        found = length[chain];
        found_flip = invert[chain];
      end else begin
        for (int delay = 1; delay <= cycles - OVERLAP && found < 0; delay++) begin
          for (int flip = 0; flip < 2 && found < 0; flip++) begin
            if (follows(chain, flip[0], delay)) begin
              found = delay;
              found_flip = flip[0];
            end
          end
        end
      end
      if (found == length[chain] && found_flip == invert[chain]) begin
        $display("scan_shift: chain %0d shifts through %0d flops, %s, as stitched", chain, found, sense(found_flip));
      end else if (found < 0) begin
        failures++;
        $display("scan_shift FAIL: chain %0d does not pass the pattern, %0d flops stitched", chain, length[chain]);
      end else begin
        failures++;
        $display("scan_shift FAIL: chain %0d shifts through %0d flops %s, stitched %0d flops %s", chain,
          found, sense(found_flip), length[chain], sense(invert[chain]));
      end
    end

    if (failures == 0) begin
      $display("scan_shift PASS");
    end else begin
      $display("scan_shift FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
