`timescale 1ns/1ps

module ct_tb_link_monitor
  import skara_ct_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input logic        tx_clk,
  input logic [31:0] tx0_data,
  input logic [31:0] tx1_data,
  input logic        tx_rst_n,
  input logic        core_rst_n
);

  int edge_cycle = 0;
  bit locked = 1'b0;
  bit latency_known = 1'b0;
  int latency = 0;
  int shelf = -1;
  int frame_start = 0;
  logic [63:0] slot_beats [4];
  int index_of_slot [80];
  int classes [64];
  logic [31:0] crc_running;
  bit seen_whole [MAX_FRAMES];
  logic [31:0] seen_crc [MAX_FRAMES];
  int watch_shelf = 0;
  int check_from = 0;

  // reset tracking
  bit in_tx_reset = 1'b0;
  bit in_core_reset = 1'b0;
  int tx_reset_start = 0;
  int core_reset_start = 0;
  bit recovering = 1'b0;
  bit relock_check = 1'b0;
  int lost_first = 0;
  int lost_last = 0;

  // throughput figure
  int whole_frames = 0;
  int data_words = 0;
  int frame_words = 0;

  initial begin
    for (int entry = 0; entry < MAX_FRAMES; entry++) begin
      seen_whole[entry] = 1'b0;
    end
  end

  function automatic string where(int at_cycle);
    return $sformatf("port %0d TX cycle %0d", PORT, at_cycle);
  endfunction

  function automatic void unlock();
    locked = 1'b0;
    shelf = -1;
  endfunction

  function automatic void begin_frame(int frame);
    shelf = frame;
    frame_start = link_start[PORT][frame];
    prepare_link(PORT, frame);
    for (int index = 0; index < 64; index++) begin
      classes[index] = link_class[PORT][index];
    end
    for (int slot = 0; slot < 80; slot++) begin
      index_of_slot[slot] = slot_index(link_slots[PORT][frame], slot);
    end
    crc_running = 32'hFFFFFFFF;
    frame_words = 0;
    if (frame >= watch_shelf) begin
      watch_shelf = frame + 1;
    end
  endfunction

  function automatic int frame_at(int framer_cycle);
    int candidate = shelf_of(framer_cycle);
    for (int frame = candidate - 2; frame <= candidate; frame++) begin
      if (frame >= 0 && frame < MAX_FRAMES && link_start[PORT][frame] >= 0
          && framer_cycle >= link_start[PORT][frame] && framer_cycle < link_start[PORT][frame] + FRAME_CYCLES) begin
        return frame;
      end
    end
    return -1;
  endfunction

  function automatic void check_sync(int at_cycle, int beat_number, logic [63:0] beat);
    int previous = link_prev[PORT][shelf];
    logic [7:0] flags = beat[39:32];
    logic [4:0] care;
    bit lost_words;
    int stale;
    case (beat_number)
      0: begin
        if (beat != {SYNC_PATTERN, SYNC_PATTERN}) begin
          fail($sformatf("%s link frame of shelf %0d: sync beat 0 is %h", where(at_cycle), shelf, beat));
        end
      end
      1: begin
        if (beat[31:0] != {16'h0, 16'(link_number[PORT][shelf])}) begin
          fail($sformatf("%s link frame of shelf %0d: frame number %h, expected %h", where(at_cycle), shelf,
                         beat[31:0], link_number[PORT][shelf]));
        end
        if (beat[63:40] != '0 || flags[7:5] != '0) begin
          fail($sformatf("%s link frame of shelf %0d: flag word %h has reserved bits set", where(at_cycle), shelf,
                         beat[63:32]));
        end
        if (beat_number == 1 && overflow_before_sync(PORT, shelf)) begin
          flags[3] = 1'b0;
        end

        // words of an unsent link frame before this one
        stale = unsent_words(PORT, shelf);
        if (stale > 0) begin
          if (!flags[1] || (stale > FIFO_WORDS && !beat[35])) begin
            fail($sformatf("%s link frame of shelf %0d follows an unsent one with %0d words: flags %h, expected late%s",
                           where(at_cycle), shelf, stale, beat[39:32], (stale > FIFO_WORDS) ? " and overflow" : ""));
          end
          flags[1] = 1'b0;
          flags[3] = 1'b0;
        end
        if (link_first[PORT][shelf]) begin
          if (flags != 8'h10) begin
            fail($sformatf("%s first link frame after enable (shelf %0d): flags %h, expected 10", where(at_cycle),
                           shelf, flags));
          end
        end else if (previous >= 0 && relock_check) begin
          lost_words = lost_last >= link_start[PORT][previous] + 4 && lost_last > lost_first
                       && lost_first < link_start[PORT][previous] + FRAME_CYCLES;
          if (lost_words && flags[3:0] == 4'h0) begin
            fail($sformatf("%s link frame of shelf %0d lost beats in a lane reset but its flags are clear",
                           where(at_cycle), previous));
          end
        end else if (previous >= 0) begin
          prepare_link(PORT, previous);
          care = link_flag_care[PORT][previous];
          if (overflow_before_sync(PORT, shelf) || stale > 0) begin
            care[3] = 1'b0;
          end
          if (stale > 0) begin
            care[1] = 1'b0;
          end
          if ((flags[4:0] & care) != (link_flag_value[PORT][previous] & care)) begin
            fail($sformatf("%s flags of link frame of shelf %0d are %h, expected %h under mask %h", where(at_cycle),
                           previous, beat[39:32], link_flag_value[PORT][previous], care));
          end
        end
      end
      2: begin
        if (beat[63:32] != '0) begin
          fail($sformatf("%s sync beat 2 upper lane is %h", where(at_cycle), beat[63:32]));
        end
        if (!link_first[PORT][shelf] && !relock_check && previous >= 0 && seen_whole[previous]
            && beat[31:0] != seen_crc[previous]) begin
          fail($sformatf("%s CRC of link frame of shelf %0d is %h, the received data gives %h", where(at_cycle),
                         previous, beat[31:0], seen_crc[previous]));
        end
        relock_check = 1'b0;
      end
      default: begin
        if (beat != '0) begin
          fail($sformatf("%s sync beat 3 is %h", where(at_cycle), beat));
        end
      end
    endcase
  endfunction

  function automatic void check_slot(int at_cycle, int slot);
    int index = index_of_slot[slot];
    logic [255:0] received;
    logic [255:0] expected;
    bit is_zero;
    bit is_word;
    for (int part = 0; part < 4; part++) begin
      received[64*part +: 64] = slot_beats[part];
    end
    is_zero = received == '0;
    if (index < 0) begin
      if (!is_zero) begin
        fail($sformatf("%s link frame of shelf %0d idle slot %0d carries %h", where(at_cycle), shelf, slot, received));
      end
      return;
    end
    for (int part = 0; part < 4; part++) begin
      crc_running = crc_beat(crc_running, slot_beats[part]);
    end
    expected = expected_link_word(PORT, shelf, index);
    is_word = received == expected;
    case (classes[index])
      SLOT_WORD: begin
        if (!is_word) begin
          fail($sformatf("%s link frame of shelf %0d slot %0d word %0d: expected %h actual %h", where(at_cycle),
                         shelf, slot, index, expected, received));
        end
      end
      SLOT_IDLE: begin
        if (!is_zero) begin
          fail($sformatf("%s link frame of shelf %0d slot %0d word %0d should be sent idle, actual %h",
                         where(at_cycle), shelf, slot, index, received));
        end
      end
      default: begin
        if (!is_word && !is_zero) begin
          fail($sformatf("%s link frame of shelf %0d slot %0d word %0d: expected %h or idle, actual %h",
                         where(at_cycle), shelf, slot, index, expected, received));
        end
      end
    endcase
    if (is_word && !is_zero) begin
      frame_words++;
    end
  endfunction

  function automatic void check_beat(int at_cycle, logic [63:0] beat);
    int framer_cycle = at_cycle - latency;
    int frame;
    int beat_number;
    if (shelf < 0 || framer_cycle >= frame_start + FRAME_CYCLES) begin
      frame = frame_at(framer_cycle);
      if (frame >= 0 && frame != shelf && link_start[PORT][frame] == framer_cycle) begin
        begin_frame(frame);
      end else begin
        shelf = -1;
        if (beat != '0) begin
          fail($sformatf("%s beat %h outside every link frame", where(at_cycle), beat));
        end
        return;
      end
    end
    beat_number = framer_cycle - frame_start;
    if (beat_number < 4) begin
      check_sync(at_cycle, beat_number, beat);
    end else begin
      slot_beats[beat_number % 4] = beat;
      if (beat_number % 4 == 3) begin
        check_slot(at_cycle, beat_number / 4);
      end
    end
    if (beat_number == FRAME_CYCLES - 1) begin
      seen_whole[shelf] = 1'b1;
      link_seen[PORT][shelf] = 1'b1;
      seen_crc[shelf] = crc_running;
      whole_frames++;
      data_words += frame_words;
    end
  endfunction

  function automatic void try_lock(int at_cycle, logic [63:0] beat);
    int frame;
    int distance;
    for (int candidate = 0; candidate < MAX_FRAMES; candidate++) begin
      distance = at_cycle - link_start[PORT][candidate];
      if (link_start[PORT][candidate] >= 0 && distance >= 7 && distance <= 14) begin
        frame = candidate;
        if (latency_known && distance != latency) begin
          fail($sformatf("%s TX latency moved from %0d to %0d cycles while the lane ran", where(at_cycle), latency,
                         distance));
        end
        if (!latency_known) begin
          note($sformatf("port %0d TX lanes lock on link frame of shelf %0d, %0d cycles behind the framer", PORT, candidate,
                         distance));
        end
        latency = distance;
        latency_known = 1'b1;
        locked = 1'b1;
        recovering = 1'b0;
        begin_frame(frame);
        check_beat(at_cycle, beat);
        return;
      end
    end
    fail($sformatf("%s sync pattern with no link frame 7 to 14 cycles before it", where(at_cycle)));
  endfunction

  function automatic void watch_missing(int at_cycle);
    while (watch_shelf < MAX_FRAMES && shelf_start(watch_shelf) + 2 * FRAME_CYCLES < at_cycle
           && link_start[PORT][watch_shelf] < 0) begin
      watch_shelf++;
    end
    if (watch_shelf < MAX_FRAMES && link_start[PORT][watch_shelf] >= 0 && at_cycle > link_start[PORT][watch_shelf] + 15) begin
      if (link_start[PORT][watch_shelf] >= check_from) begin
        fail($sformatf("%s link frame of shelf %0d (start %0d) never appeared", where(at_cycle), watch_shelf,
                       link_start[PORT][watch_shelf]));
      end
      watch_shelf++;
    end
  endfunction

  always @(posedge tx_clk) begin
    edge_cycle = cycle;
  end

  always @(negedge tx_clk) begin
    logic [63:0] beat;
    int at_cycle;
    beat = {tx1_data, tx0_data};
    at_cycle = edge_cycle;

    // resets seen at the pins
    if (!core_rst_n && !in_core_reset) begin
      in_core_reset = 1'b1;
      core_reset_start = at_cycle;
      unlock();
      latency_known = 1'b0;
      recovering = 1'b0;
      relock_check = 1'b0;
    end
    if (core_rst_n && in_core_reset) begin
      in_core_reset = 1'b0;
      check_from = at_cycle;
    end
    if (!tx_rst_n && !in_tx_reset) begin
      in_tx_reset = 1'b1;
      tx_reset_start = at_cycle;
      lost_first = at_cycle + 4 - latency;
      unlock();
      latency_known = 1'b0;
    end
    if (tx_rst_n && in_tx_reset) begin
      in_tx_reset = 1'b0;
      recovering = 1'b1;
      relock_check = 1'b1;
      lost_last = at_cycle - latency;
      check_from = at_cycle + 16;
    end

    if (in_tx_reset) begin
      if (at_cycle >= tx_reset_start + 4 && beat != '0) begin
        fail($sformatf("%s beat %h during the lane reset", where(at_cycle), beat));
      end
    end else if (locked) begin
      check_beat(at_cycle, beat);
    end else if (beat == {SYNC_PATTERN, SYNC_PATTERN} && !in_core_reset) begin
      try_lock(at_cycle, beat);
    end else if (beat != '0 && !recovering && !(in_core_reset && at_cycle < core_reset_start + 20)) begin
      fail($sformatf("%s beat %h while no link frame runs", where(at_cycle), beat));
    end
    if (!in_tx_reset && !in_core_reset && !locked) begin
      watch_missing(at_cycle);
    end
  end

endmodule
