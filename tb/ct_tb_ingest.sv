`timescale 1ns/1ps

module ct_tb_ingest
  import skara_ct_tb_pkg::*;
(
  input  logic         core_clk,
  output logic         frame_pulse,
  output logic         ingest_valid,
  output logic         ingest_config,
  output logic [255:0] ingest_data
);

  initial begin
    frame_pulse = 1'b0;
    ingest_valid = 1'b0;
    ingest_config = 1'b0;
    ingest_data = '0;
  end

  logic         next_pulse;
  logic         next_valid;
  logic         next_config;
  logic [255:0] next_data;

  // each cycle's position is chosen and modelled at the edge that opens the cycle
  always @(posedge core_clk) begin
    int at_cycle;
    int shelf;
    bit valid;
    bit configuration;
    logic [255:0] data;

    at_cycle = cycle;
    shelf = shelf_of(at_cycle);
    data = junk_word(at_cycle);
    if (config_address.exists(at_cycle)) begin
      valid = 1'b1;
      configuration = 1'b1;
      data[47:32] = config_address[at_cycle];
      data[31:0] = config_data[at_cycle];
    end else if (gap_config.exists(at_cycle)) begin
      valid = 1'b0;
      configuration = gap_config[at_cycle];
      data[47:32] = 16'h0001;
      data[31:0] = 32'd100;
    end else if (shelf >= 0 && shelf < MAX_FRAMES) begin
      valid = 1'b1;
      configuration = 1'b0;
      data = sample_word(shelf, at_cycle - shelf_start(shelf));
    end else begin
      valid = random_bit(5, at_cycle, 50);
      configuration = 1'b0;
    end

    next_pulse = is_frame_start(at_cycle + 1, shelf) && !pulse_missing[shelf];
    next_valid = valid;
    next_config = configuration;
    next_data = data;
    model_ingest(at_cycle, valid, configuration, data);
    model_step(at_cycle);
  end

  // the pins change half a cycle later, clear of every clock edge inside the block
  always @(negedge core_clk) begin
    frame_pulse <= next_pulse;
    ingest_valid <= next_valid;
    ingest_config <= next_config;
    ingest_data <= next_data;
  end

endmodule
