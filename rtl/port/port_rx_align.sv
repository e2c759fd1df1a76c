module port_rx_align
  import ct_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        time_valid,
  input  logic [8:0]  time_count,
  input  logic        time_parity,

  input  logic        enable,
  input  logic [8:0]  delay_low,
  input  logic        delay_high,
  output logic        boundary,
  output logic        busy,

  input  logic [1:0]  lane_available,
  input  logic [1:0]  lane_near_full,
  input  logic [1:0]  lane_valid,
  input  logic [1:0]  lane_mark,
  input  logic [31:0] lane0_data,
  input  logic [31:0] lane1_data,
  output logic [1:0]  lane_read,
  output logic [1:0]  lane_jump,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [6:0]  beat_slot,
  output logic [1:0]  beat_number,
  output logic        beat_bank,
  output logic        close,
  output logic        close_aligned,
  output logic        close_continued,
  output logic        fail,
  output logic        fail_parity
);

  localparam logic [6:0] LAST_SLOT = 7'(SLOTS - 1);

  logic       release_hit;
  logic       release_q;
  logic       release_parity;
  logic       enable_q;
  logic       enable_rise;

  logic       running;
  logic       ending;
  logic [6:0] slot;
  logic [1:0] beat;
  logic       bank;
  logic       last;

  logic [1:0] holding;
  logic       both_holding;
  logic       lanes_ready;
  logic       release_try;
  logic       released;
  logic       release_failed;
  logic       run_error;
  logic       run_read;
  logic       searching;
  logic       restart;
  logic       fail_pending;
  logic       fail_pending_parity;
  logic       idle;

  // release at F_k + D, seen one cycle ahead
  assign release_hit = time_valid && enable && (time_count == delay_low);

  always_ff @(posedge clk) begin
    if (reset) begin
      release_q <= 1'b0;
      enable_q  <= 1'b0;
    end else begin
      release_q <= release_hit;
      enable_q  <= enable;
    end
  end

  always_ff @(posedge clk) begin
    release_parity <= time_parity ^ delay_high;
  end

  // running and ending refer to the beats held in the elastic read registers,
  // and ending is the beat after the last one of the frame
  assign enable_rise  = enable && !enable_q;
  assign holding      = lane_valid & lane_mark;
  assign both_holding = &holding;
  assign lanes_ready  = (&lane_available) && !(|lane_near_full);
  assign last         = (slot == LAST_SLOT) && (beat == 2'd3);

  assign release_try    = release_q && enable && !running;
  assign released       = release_try && both_holding && lanes_ready;
  assign release_failed = release_try && !(both_holding && lanes_ready);

  // a mark inside a running frame is a slip
  assign run_error = running && (!lanes_ready || (|holding));
  assign run_read  = (running && !run_error) || released;
  assign searching = enable && !running && !ending && !release_q;
  assign restart   = enable_rise || run_error || release_failed;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      ending  <= 1'b0;
    end else begin
      running <= released || (running && !run_error && !last);
      ending  <= running && !run_error && last;
    end
  end

  always_ff @(posedge clk) begin
    if (released) begin
      slot <= '0;
      beat <= 2'd1;
      bank <= release_parity;
    end else if (running) begin
      beat <= beat + 2'd1;
      if (beat == 2'd3) begin
        slot <= slot + 7'd1;
      end
    end
  end

  // a lane without a mark restarts its search at the newest entry, while a lane
  // that holds a mark keeps it until the release or until its buffer runs full
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_jump[lane] = enable && (restart
                                   || (ending && !released && !holding[lane])
                                   || (!running && !released && holding[lane] && lane_near_full[lane]));
      lane_read[lane] = !lane_jump[lane] && (run_read || (searching && !holding[lane] && lane_available[lane]));
    end
  end

  // beats and frame events to the deframer
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      close      <= 1'b0;
      fail       <= 1'b0;
    end else begin
      beat_valid <= run_read;
      close      <= ending || run_error;
      fail       <= fail_pending;
    end
  end

  always_ff @(posedge clk) begin
    beat_data       <= {lane1_data, lane0_data};
    beat_slot       <= released ? 7'd0 : slot;
    beat_number     <= released ? 2'd0 : beat;
    beat_bank       <= released ? release_parity : bank;
    close_aligned   <= ending && both_holding;
    close_continued <= ending && released;
    fail_parity     <= fail_pending_parity;
  end

  // a failed release follows the close of the frame before it by one cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      fail_pending <= 1'b0;
    end else begin
      fail_pending <= release_failed;
    end
  end

  always_ff @(posedge clk) begin
    fail_pending_parity <= release_parity;
  end

  assign idle     = !running && !ending && !release_hit && !release_q;
  assign boundary = idle || (running && (slot == LAST_SLOT) && (beat == 2'd2));
  assign busy     = running || ending || release_q || beat_valid || close || fail_pending || fail;

endmodule
