module ct_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_pulse,
  input  logic         ingest_valid,
  input  logic         ingest_config,
  input  logic [255:0] ingest_data,
  output logic [255:0] word_data,
  output logic         word_empty,
  output logic         word_config,
  output logic         word_pulse,
  output logic         word_run,
  output logic         word_first,
  output logic         word_cut,
  output logic [1:0]   word_time,
  output logic [6:0]   word_channel,
  output logic [3:0]   next_group,
  output logic         boundary
);

  logic       valid_q;
  logic       config_q;
  logic       last_position;
  logic [1:0] next_time;
  logic [6:0] next_channel;

  // pin registers
  always_ff @(posedge clk) begin
    word_data <= ingest_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      config_q   <= 1'b0;
      word_pulse <= 1'b0;
    end else begin
      valid_q    <= ingest_valid;
      config_q   <= ingest_config;
      word_pulse <= frame_pulse;
    end
  end

  // position of the registered word and of the one behind it
  assign last_position = word_time == 2'd3 && word_channel == 7'd79;
  assign boundary      = word_pulse || (word_run && last_position);

  always_comb begin
    if (boundary) begin
      next_time    = '0;
      next_channel = '0;
    end else if (word_channel == 7'd79) begin
      next_time    = word_time + 2'd1;
      next_channel = '0;
    end else begin
      next_time    = word_time;
      next_channel = word_channel + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_run     <= 1'b0;
      word_time    <= '0;
      word_channel <= '0;
    end else begin
      word_run     <= word_run || word_pulse;
      word_time    <= next_time;
      word_channel <= next_channel;
    end
  end

  assign next_group  = next_channel[6:3];
  assign word_config = valid_q && config_q;
  assign word_empty  = !valid_q || config_q;
  assign word_first  = word_run && word_time == 2'd0 && word_channel == 7'd0;
  assign word_cut    = word_run && word_pulse && !last_position;

endmodule
