module ct_port_word (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [255:0] data,
  input  logic [5:0]   index,
  input  logic         parity,
  input  logic         empty,
  output logic         txw_valid,
  output logic [255:0] txw_data,
  output logic [5:0]   txw_index,
  output logic         txw_parity,
  output logic         txw_empty
);

  // the register is empty in every cycle without a load, so it holds no stale word when
  // the port is enabled again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txw_valid <= 1'b0;
    end else begin
      txw_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    txw_data   <= data;
    txw_index  <= index;
    txw_parity <= parity;
    txw_empty  <= empty;
  end

endmodule
