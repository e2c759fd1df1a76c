module ct_port_receive (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rxw_valid,
  input  logic [255:0] rxw_data,
  input  logic [5:0]   rxw_addr,
  input  logic         rxw_bank,
  input  logic         status_valid,
  input  logic         status_parity,
  input  logic [3:0]   status_flags,
  input  logic         status_busy,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic [5:0]   word_addr,
  output logic         word_bank,
  output logic         report_valid,
  output logic         report_parity,
  output logic [3:0]   report_flags,
  output logic         busy
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      report_valid <= 1'b0;
      busy         <= 1'b0;
    end else begin
      word_valid   <= rxw_valid;
      report_valid <= status_valid;
      busy         <= status_busy;
    end
  end

  // the word is held until the next one, which makes this register the pair's queue entry
  always_ff @(posedge clk) begin
    if (rxw_valid) begin
      word_data <= rxw_data;
      word_addr <= rxw_addr;
      word_bank <= rxw_bank;
    end
  end

  always_ff @(posedge clk) begin
    report_parity <= status_parity;
    report_flags  <= status_flags;
  end

endmodule
