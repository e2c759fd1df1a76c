module port_tx_framer
  import ct_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         time_valid,
  input  logic [8:0]   time_count,
  input  logic         time_parity,
  input  logic         time_high,
  input  logic         time_previous,

  input  logic         enable,
  input  logic [8:0]   offset_low,
  input  logic         offset_high,
  input  logic [79:1]  slots,
  output logic         boundary,
  output logic         busy,
  output logic         flush,

  output logic         accept_valid,
  output logic [7:0]   accept_sequence,
  input  logic         head_valid,
  input  logic [7:0]   head_sequence,
  input  logic         head_empty,
  input  logic [255:0] head_word,
  output logic         pop,
  input  logic         word_late,
  input  logic         word_overflow,
  input  logic         beat_dropped,

  output logic         beat_valid,
  output logic [63:0]  beat_data
);

  localparam logic [6:0] LAST_SLOT = 7'(SLOTS - 1);

  logic [127:0] slot_table;
  logic         start_hit;
  logic [1:0]   start_frame;
  logic         start;
  logic         clear;

  logic         seq_valid;
  logic [6:0]   seq_slot;
  logic [1:0]   seq_beat;
  logic         seq_sync;
  logic         seq_data;
  logic [6:0]   data_count;
  logic         next_data;
  logic         seq_last;

  logic         dec_valid;
  logic         dec_sync;
  logic         dec_data;
  logic [1:0]   dec_beat;
  logic         decide_valid;
  logic [7:0]   decide_sequence;
  logic         decide;
  logic         head_match;
  logic         head_late;
  logic         head_index_behind;
  logic         head_same_frame;
  logic         head_frame_behind;
  logic         take;
  logic         missing;

  logic         slot_clock;
  logic [255:0] slot_word;
  logic         slot_taken;
  logic         mux_valid;
  logic         mux_sync;
  logic         mux_data;
  logic [1:0]   mux_beat;
  logic         capture;
  logic [15:0]  frame_number;
  logic         first_pending;
  logic         link_first;
  logic [3:0]   flags;
  logic [3:0]   events;
  logic [63:0]  mux_beat_data;

  logic         crc_slot;
  logic         valid_q;
  logic         feed_q;
  logic         crc_slot_q;
  logic [63:0]  beat_q;
  logic [31:0]  data_term;
  logic         term_valid;
  logic         term_feed;
  logic         term_crc_slot;
  logic [31:0]  term_q;
  logic [31:0]  crc;
  logic [31:0]  state_term;

  // link frame start at T, seen three cycles ahead
  assign slot_table   = {48'b0, slots, 1'b0};
  assign start_hit    = time_valid && enable && (time_count == offset_low) && (time_previous || !offset_high);
  assign start_frame  = {time_high ^ (offset_high && !time_parity), time_parity ^ offset_high};
  assign seq_last     = seq_valid && (seq_slot == LAST_SLOT) && (seq_beat == 2'd3);
  assign start        = start_hit && (!seq_valid || seq_last);
  assign clear        = !enable && !seq_valid;
  assign flush        = clear;

  // the groups change after the table read of slot 79 and before the next start
  assign boundary = (!seq_valid && !start) || (seq_valid && (seq_slot == LAST_SLOT) && (seq_beat == 2'd2));

  // slot sequencer, two cycles ahead of the beat multiplexer
  always_ff @(posedge clk) begin
    if (reset) begin
      seq_valid <= 1'b0;
    end else if (start) begin
      seq_valid <= 1'b1;
    end else if (seq_last) begin
      seq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      seq_slot   <= '0;
      seq_beat   <= '0;
      seq_sync   <= 1'b1;
      seq_data   <= 1'b0;
      data_count <= '0;
    end else if (seq_valid) begin
      seq_beat <= seq_beat + 2'd1;
      if (seq_beat == 2'd3) begin
        seq_slot <= seq_slot + 7'd1;
        seq_sync <= 1'b0;
        seq_data <= next_data;
        if (next_data) begin
          data_count <= data_count + 7'd1;
        end
      end
    end
  end

  // kind of the following slot
  always_ff @(posedge clk) begin
    next_data <= slot_table[seq_slot+7'd1] && !data_count[6];
  end

  // a word can still reach its slot until the slot before it ends
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      accept_valid <= 1'b0;
    end else if (start) begin
      accept_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      accept_sequence <= {start_frame, 6'd0};
    end else if (seq_valid && (seq_beat == 2'd3) && next_data) begin
      accept_sequence <= accept_sequence + 8'd1;
    end
  end

  // word decision, one cycle ahead of the multiplexer
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= seq_valid;
    end
  end

  always_ff @(posedge clk) begin
    dec_sync <= seq_sync;
    dec_data <= seq_data;
    dec_beat <= seq_beat;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      decide_valid <= 1'b0;
    end else if (start) begin
      decide_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      decide_sequence <= {start_frame, 6'd0};
    end else if (decide) begin
      decide_sequence <= decide_sequence + 8'd1;
    end
  end

  // a head word up to one frame behind the slot is late, and one up to two frames ahead waits
  assign head_index_behind = head_sequence[5:0] < decide_sequence[5:0];
  assign head_same_frame   = head_sequence[7:6] == decide_sequence[7:6];
  assign head_frame_behind = head_sequence[7:6] == 2'(decide_sequence[7:6] - 2'd1);

  assign decide        = dec_valid && dec_data && (dec_beat == 2'd0);
  assign head_match    = head_valid && (head_sequence == decide_sequence);
  assign head_late     = head_valid && decide_valid && (head_index_behind ? head_same_frame : head_frame_behind);
  assign take          = decide && head_match;
  assign missing       = decide && !head_match;
  assign pop           = take || head_late;

  ct_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_enable),
    .gclk        (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_word <= head_word;
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      slot_taken <= head_match;
    end
  end

  // beat multiplexer
  always_ff @(posedge clk) begin
    if (reset) begin
      mux_valid <= 1'b0;
    end else begin
      mux_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    mux_sync <= dec_sync;
    mux_data <= dec_data;
    mux_beat <= dec_beat;
  end

  assign capture = mux_valid && mux_sync && (mux_beat == 2'd1);

  always_comb begin
    mux_beat_data = '0;
    if (mux_sync) begin
      if (mux_beat == 2'd0) begin
        mux_beat_data = {SYNC_PATTERN, SYNC_PATTERN};
      end else if (mux_beat == 2'd1) begin
        mux_beat_data = {24'b0, 3'b0, link_first, flags, 16'b0, frame_number};
      end
    end else if (mux_data && slot_taken) begin
      mux_beat_data = slot_word[64*mux_beat +: 64];
    end
  end

  // frame number and first-frame flag
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      first_pending <= 1'b1;
    end else if (start) begin
      first_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      link_first   <= first_pending;
      frame_number <= first_pending ? 16'd0 : frame_number + 16'd1;
    end
  end

  // flags collected until the next sync slot takes them
  assign events[FLAG_INCOMPLETE] = take && head_empty;
  assign events[FLAG_LATE]       = word_late || head_late;
  assign events[FLAG_MISSING]    = missing || beat_dropped;
  assign events[FLAG_OVERFLOW]   = word_overflow;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      flags <= '0;
    end else if (capture) begin
      flags <= events;
    end else begin
      flags <= flags | events;
    end
  end

  // the crc of the previous link frame goes into sync beat 2, whose turn
  // comes three cycles after that frame's last data beat, just as it settles
  assign crc_slot = mux_sync && (mux_beat == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= mux_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_q     <= crc_slot ? {32'b0, crc} : mux_beat_data;
    feed_q     <= mux_data;
    crc_slot_q <= crc_slot;
  end

  // crc data term, then the one-cycle state loop
  port_crc32 #(
    .WIDTH (64)
  ) u_data_term (
    .crc_in  (32'b0),
    .data_in (beat_q),
    .crc_out (data_term)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    term_q        <= data_term;
    term_feed     <= feed_q;
    term_crc_slot <= crc_slot_q;
  end

  port_crc32 #(
    .WIDTH (64)
  ) u_state_term (
    .crc_in  (crc),
    .data_in (64'b0),
    .crc_out (state_term)
  );

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      crc <= '1;
    end else if (term_valid && term_crc_slot) begin
      crc <= '1;
    end else if (term_valid && term_feed) begin
      crc <= state_term ^ term_q;
    end
  end

  // beats to the crossing
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= beat_q;
  end

  assign busy = seq_valid || dec_valid || mux_valid || valid_q || term_valid || beat_valid;

endmodule
