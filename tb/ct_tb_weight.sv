`timescale 1ns/1ps

module ct_tb_weight
  import skara_ct_tb_pkg::*;
(
  input  logic         core_clk,
  output logic         weight_in_valid,
  output logic [511:0] weight_in_data,
  input  logic         weight_out_valid,
  input  logic [511:0] weight_out_data
);

  localparam int HISTORY = 4;

  logic         sent_valid [HISTORY];
  logic [511:0] sent_data [HISTORY];

  initial begin
    weight_in_valid = 1'b0;
    weight_in_data = '0;
  end

  logic         next_valid;
  logic [511:0] next_data;

  always @(posedge core_clk) begin
    next_data = {hash_word(3, 0, 0, cycle), hash_word(3, 1, 0, cycle)};
    next_valid = random_bit(3, cycle, 75);
    sent_valid[cycle % HISTORY] = next_valid;
    sent_data[cycle % HISTORY] = next_data;
  end

  always @(negedge core_clk) begin
    weight_in_valid <= next_valid;
    weight_in_data <= next_data;
  end

  // the valid bit clears a few cycles into core reset and stays clear until two cycles after the
  // synchronized release, when the first word accepted after reset comes out
  always @(negedge core_clk) begin
    int at_cycle;
    int source;
    bit settling;
    bit cleared;
    at_cycle = cycle;
    source = (at_cycle - 2) % HISTORY;
    settling = core_in_reset && at_cycle < core_reset_cycle + 3;
    cleared = at_cycle >= core_reset_cycle + 3 && (core_in_reset || at_cycle < core_accept_from + 2);
    if (at_cycle >= 4) begin
      if (weight_out_data !== sent_data[source]) begin
        fail($sformatf("weight bus at cycle %0d: data %h, expected %h", at_cycle, weight_out_data, sent_data[source]));
      end
      if (cleared) begin
        if (weight_out_valid !== 1'b0) begin
          fail($sformatf("weight bus at cycle %0d: valid %b during core reset", at_cycle, weight_out_valid));
        end
      end else if (!settling && weight_out_valid !== sent_valid[source]) begin
        fail($sformatf("weight bus at cycle %0d: valid %b, expected %b", at_cycle, weight_out_valid, sent_valid[source]));
      end
    end
  end

endmodule
