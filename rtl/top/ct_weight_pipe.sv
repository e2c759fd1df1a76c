module ct_weight_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         weight_in_valid,
  input  logic [511:0] weight_in_data,
  output logic         weight_out_valid,
  output logic [511:0] weight_out_data
);

  logic         middle_valid;
  logic [511:0] middle_data;

  // stage 1 sits at the west pins and stage 2 at the east pins, a full cycle apart
  ct_weight_stage u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (weight_in_valid),
    .in_data   (weight_in_data),
    .out_valid (middle_valid),
    .out_data  (middle_data)
  );

  ct_weight_stage u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (middle_valid),
    .in_data   (middle_data),
    .out_valid (weight_out_valid),
    .out_data  (weight_out_data)
  );

endmodule
