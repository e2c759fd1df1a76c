module ct_clock_reset (
  input  logic       core_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_enable,
  input  logic       core_rst_n,
  input  logic [3:0] gate_port,
  input  logic       gate_memory,
  input  logic       gate_local,
  output logic       root_clk,
  output logic [3:0] port_clk,
  output logic       memory_clk,
  output logic       local_clk,
  output logic       root_rst_n,
  output logic [3:0] port_rst_n,
  output logic       memory_rst_n,
  output logic       local_rst_n
);

  logic port0_stage;
  logic port1_stage;
  logic port2_stage;
  logic port3_stage;
  logic memory_stage;
  logic local_stage;

  // entry mux
  ct_clock_mux u_entry_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (root_clk)
  );

  // regional gates
  ct_clock_gate u_gate_port0 (
    .clk         (root_clk),
    .enable      (gate_port[0]),
    .test_enable (scan_enable),
    .gclk        (port_clk[0])
  );

  ct_clock_gate u_gate_port1 (
    .clk         (root_clk),
    .enable      (gate_port[1]),
    .test_enable (scan_enable),
    .gclk        (port_clk[1])
  );

  ct_clock_gate u_gate_port2 (
    .clk         (root_clk),
    .enable      (gate_port[2]),
    .test_enable (scan_enable),
    .gclk        (port_clk[2])
  );

  ct_clock_gate u_gate_port3 (
    .clk         (root_clk),
    .enable      (gate_port[3]),
    .test_enable (scan_enable),
    .gclk        (port_clk[3])
  );

  ct_clock_gate u_gate_memory (
    .clk         (root_clk),
    .enable      (gate_memory),
    .test_enable (scan_enable),
    .gclk        (memory_clk)
  );

  ct_clock_gate u_gate_local (
    .clk         (root_clk),
    .enable      (gate_local),
    .test_enable (scan_enable),
    .gclk        (local_clk)
  );

  // the ungated logic takes the synchronizer output directly, so that the first cycle after
  // the synchronized release can carry traffic
  ct_reset_sync u_reset_sync (
    .clk       (root_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (root_rst_n)
  );

  // one reset stage per gated region, clocked by the region's own clock
  always_ff @(posedge port_clk[0]) begin
    port0_stage <= root_rst_n;
  end

  always_ff @(posedge port_clk[1]) begin
    port1_stage <= root_rst_n;
  end

  always_ff @(posedge port_clk[2]) begin
    port2_stage <= root_rst_n;
  end

  always_ff @(posedge port_clk[3]) begin
    port3_stage <= root_rst_n;
  end

  always_ff @(posedge memory_clk) begin
    memory_stage <= root_rst_n;
  end

  always_ff @(posedge local_clk) begin
    local_stage <= root_rst_n;
  end

  assign port_rst_n   = {port3_stage, port2_stage, port1_stage, port0_stage};
  assign memory_rst_n = memory_stage;
  assign local_rst_n  = local_stage;

endmodule
