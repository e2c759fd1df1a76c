module ct_local_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         route_local,
  input  logic [255:0] route_data,
  input  logic [5:0]   route_index,
  input  logic         route_parity,
  input  logic         route_tag,
  input  logic         route_run,
  input  logic         route_first,
  input  logic         route_bad,
  input  logic [3:0]   route_enable,
  output logic         write_valid,
  output logic [255:0] write_data,
  output logic [5:0]   write_addr,
  output logic         write_bank,
  output logic         write_tag,
  output logic         status_run,
  output logic         status_first,
  output logic         status_bad,
  output logic         status_parity,
  output logic [3:0]   status_enable
);

  // write register of the local pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= route_local;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= route_data;
    write_addr <= route_index;
    write_bank <= route_parity;
    write_tag  <= route_tag;
  end

  // frame status of the local source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_run   <= 1'b0;
      status_first <= 1'b0;
      status_bad   <= 1'b0;
    end else begin
      status_run   <= route_run;
      status_first <= route_first;
      status_bad   <= route_bad;
    end
  end

  always_ff @(posedge clk) begin
    status_parity <= route_parity;
    status_enable <= route_enable;
  end

endmodule
