module ct_output_stage (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            command_valid,
  input  logic [2:0]      command_source,
  input  logic            command_bank,
  input  logic            command_sof,
  input  logic            command_eof,
  input  logic [255:0]    chain_data,
  input  logic            chain_error,
  input  logic [1:0][4:0] status_error,
  output logic            report_done,
  output logic            report_frame,
  output logic            beam_valid,
  output logic            beam_sof,
  output logic            beam_eof,
  output logic [4:0]      beam_error,
  output logic [255:0]    beam_data
);

  logic [1:0]       delay_valid;
  logic [1:0][2:0]  delay_source;
  logic [1:0]       delay_bank;
  logic [1:0]       delay_sof;
  logic [1:0]       delay_eof;
  logic [4:0]       word_error;
  logic [4:0]       collected;

  // control follows the command chain two cycles behind the data chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid  <= '0;
      delay_source <= '0;
      delay_bank   <= '0;
      delay_sof    <= '0;
      delay_eof    <= '0;
    end else begin
      delay_valid  <= {delay_valid[0], command_valid};
      delay_source <= {delay_source[0], command_source};
      delay_bank   <= {delay_bank[0], command_bank};
      delay_sof    <= {delay_sof[0], command_sof};
      delay_eof    <= {delay_eof[0], command_eof};
    end
  end

  assign word_error   = chain_error ? 5'd1 << delay_source[1] : '0;
  assign report_done  = delay_valid[1] && delay_eof[1];
  assign report_frame = delay_bank[1];

  // error bits of the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collected <= '0;
    end else if (delay_valid[1]) begin
      collected <= (delay_sof[1] ? '0 : collected) | word_error;
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_sof   <= 1'b0;
      beam_eof   <= 1'b0;
      beam_error <= '0;
    end else begin
      beam_valid <= delay_valid[1];
      beam_sof   <= delay_valid[1] && delay_sof[1];
      beam_eof   <= report_done;
      beam_error <= report_done ? collected | word_error | status_error[report_frame] : '0;
    end
  end

  // The data chain has no reset, so after power-up it can hold any word until
  // the frame logic flushes it. The word is passed only with a valid word, as
  // beam_valid is, so that beam_data is zero whenever beam_valid is low,
  // during reset too.
  always_ff @(posedge clk) begin
    beam_data <= (rst_n && delay_valid[1]) ? chain_data : '0;
  end

endmodule
