`timescale 1ns/1ps

module ct_tb_scoreboard
  import skara_ct_tb_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         beam_valid,
  input logic         beam_sof,
  input logic         beam_eof,
  input logic [4:0]   beam_error,
  input logic [255:0] beam_data
);

  int shelf = -1;
  int start = 0;
  int mismatches [5];
  int first_position [5];
  logic [255:0] first_expected [5];
  logic [255:0] first_actual [5];
  bit in_reset = 1'b0;
  int quiet_until = -1;

  // results
  int frames_checked = 0;
  int frames_flagged [5];
  int mode_count [4];
  int first_sof = -1;
  int last_eof = -1;
  int frame_words = 0;
  int whole_words = 0;

  initial begin
    for (int source = 0; source < 5; source++) begin
      frames_flagged[source] = 0;
    end
    for (int mode = 0; mode < 4; mode++) begin
      mode_count[mode] = 0;
    end
  end

  function automatic string mode_name(int mode);
    case (mode)
      EXPECT_GOOD: return "good";
      EXPECT_BAD: return "flagged";
      EXPECT_BAD_EXACT: return "flagged with exact words";
      default: return "good or flagged";
    endcase
  endfunction

  function automatic void open_frame(int frame, int at_cycle);
    shelf = frame;
    start = at_cycle;
    frame_words = 0;
    for (int source = 0; source < 5; source++) begin
      mismatches[source] = 0;
    end
  endfunction

  function automatic string first_after_enable(int source);
    return (source > 0 && rx_first[source - 1][shelf]) ? " (first received frame after the enable)" : "";
  endfunction

  function automatic void close_frame(int at_cycle, logic [4:0] error_bits);
    bit pass;
    int mode;
    prepare_output(shelf);
    for (int source = 0; source < 5; source++) begin
      mode = out_mode[source];
      mode_count[mode]++;
      checked_mode[source][shelf] = mode;
      case (mode)
        EXPECT_GOOD: pass = !error_bits[source] && mismatches[source] == 0;
        EXPECT_BAD: pass = error_bits[source];
        EXPECT_BAD_EXACT: pass = error_bits[source] && mismatches[source] == 0;
        default: pass = error_bits[source] || mismatches[source] == 0;
      endcase
      if (error_bits[source]) begin
        frames_flagged[source]++;
      end
      if (!pass) begin
        if (mismatches[source] == 0) begin
          fail($sformatf("output frame %0d (shelf %0d, cycle %0d) source %0d%s: error bit %0d, expected %s", frame_number[shelf],
                         shelf, at_cycle, source, first_after_enable(source), error_bits[source], mode_name(mode)));
        end else begin
          fail({$sformatf("output frame %0d (shelf %0d) source %0d%s: error bit %0d, expected %s; ", frame_number[shelf], shelf,
                          source, first_after_enable(source), error_bits[source], mode_name(mode)),
                $sformatf("%0d words differ, first at position %0d (address %0d): expected %h actual %h", mismatches[source],
                          first_position[source], 16 * ((first_position[source] % 20) / 5) + first_position[source] / 20,
                          first_expected[source], first_actual[source])});
        end
      end
    end
    frames_checked++;
    if (first_sof < 0) begin
      first_sof = start;
    end
    last_eof = at_cycle;
    whole_words += frame_words;
    shelf = -1;
  endfunction

  always @(negedge core_clk) begin
    int at_cycle;
    int position;
    int source;
    int address;
    logic [255:0] expected;
    at_cycle = cycle;

    if (!core_rst_n && !in_reset) begin
      in_reset = 1'b1;
      quiet_until = at_cycle + 6;
      shelf = -1;
    end
    if (core_rst_n && in_reset) begin
      in_reset = 1'b0;
    end

    if (shelf < 0) begin
      for (int frame = 0; frame < MAX_FRAMES; frame++) begin
        if (out_start[frame] == at_cycle && frame_epoch[frame] == epoch) begin
          open_frame(frame, at_cycle);
        end
      end
    end

    if (at_cycle <= quiet_until) begin
      // output stages still drain while the reset pipeline takes hold
    end else if (shelf >= 0) begin
      position = at_cycle - start;
      source = position % 5;
      address = 16 * ((position % 20) / 5) + position / 20;
      if (beam_valid !== 1'b1 || beam_sof !== (position == 0) || beam_eof !== (position == FRAME_CYCLES - 1)) begin
        fail($sformatf("output frame %0d (shelf %0d) position %0d: valid %b sof %b eof %b", frame_number[shelf], shelf,
                       position, beam_valid, beam_sof, beam_eof));
      end
      if (position != FRAME_CYCLES - 1 && beam_error !== 5'b0) begin
        fail($sformatf("output frame %0d position %0d: error bits %b away from the last word", frame_number[shelf],
                       position, beam_error));
      end
      expected = expected_output_word(shelf, source, address);
      if (beam_data !== expected) begin
        if (mismatches[source] == 0) begin
          first_position[source] = position;
          first_expected[source] = expected;
          first_actual[source] = beam_data;
        end
        mismatches[source]++;
      end
      if (beam_valid === 1'b1) begin
        frame_words++;
      end
      if (position == FRAME_CYCLES - 1) begin
        close_frame(at_cycle, beam_error);
      end
    end else begin
      if (beam_valid !== 1'b0 || beam_sof !== 1'b0 || beam_eof !== 1'b0 || beam_error !== 5'b0 || beam_data !== '0) begin
        fail($sformatf("output at cycle %0d outside every output frame: valid %b sof %b eof %b error %b data %h", at_cycle,
                       beam_valid, beam_sof, beam_eof, beam_error, beam_data));
      end
    end
  end

endmodule
