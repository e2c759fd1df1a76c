`timescale 1ns/1ps

module ct_port_tb;

  localparam int FRAME_CYCLES  = 320;
  localparam int FIRST_START   = 100;
  localparam int FRAMES        = 448;
  localparam int HISTORY       = 256;
  localparam int STATUS_REACH  = 14;
  localparam int EVALUATE_LAG  = 2 * FRAME_CYCLES + 140;
  localparam logic [31:0] SYNC_PATTERN = 32'h1ACFFC1D;
  localparam logic [31:0] POLYNOMIAL   = 32'h04C11DB7;

  localparam int STATUS_CRC      = 0;
  localparam int STATUS_ALIGN    = 1;
  localparam int STATUS_PEER     = 2;
  localparam int STATUS_SEQUENCE = 3;

  localparam int FLAG_INCOMPLETE = 0;
  localparam int FLAG_LATE       = 1;
  localparam int FLAG_MISSING    = 2;
  localparam int FLAG_OVERFLOW   = 3;
  localparam int FLAG_NO_PREVIOUS = 4;

  // expected outcome of one received frame
  typedef enum int {
    RX_NONE,
    RX_CUT,
    RX_GOOD,
    RX_MAYBE,
    RX_LOST,
    RX_REFUSED,
    RX_ALIGNED_END,
    RX_FLAGGED
  } rx_kind_t;

  // what a word slot must carry
  typedef enum int {
    WORD_SENT,
    WORD_ZERO,
    WORD_EITHER,
    WORD_UNCHECKED
  } word_kind_t;

  typedef enum int {
    ARRIVE_INGEST,
    ARRIVE_SLOT,
    ARRIVE_BURST
  } arrival_t;

  // clocks and resets
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_clk [2];
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic rx_rst_n [2];
  real  period = 1.0;
  bit   clocks_ready = 1'b0;
  bit   rx_hold [2] = '{1'b0, 1'b0};
  int   cycle = 0;

  // partition pins
  logic [31:0]  tx_data [2];
  logic [31:0]  rx_data [2];
  logic         txw_valid = 1'b0;
  logic [255:0] txw_data = '0;
  logic [5:0]   txw_index = '0;
  logic         txw_parity = 1'b0;
  logic         txw_empty = 1'b0;
  logic         rxw_valid;
  logic [255:0] rxw_data;
  logic [5:0]   rxw_addr;
  logic         rxw_bank;
  logic         cfg_valid = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_data = '0;
  logic         cfg_commit = 1'b0;
  logic         frame_strobe = 1'b0;
  logic         frame_parity = 1'b0;
  logic         status_valid;
  logic         status_parity;
  logic [3:0]   status_flags;
  logic         status_busy;
  logic [3:0]   scan_out;

  ct_port dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_clk        (tx_clk),
    .rx0_clk       (rx_clk[0]),
    .rx1_clk       (rx_clk[1]),
    .tx_rst_n      (tx_rst_n),
    .rx0_rst_n     (rx_rst_n[0]),
    .rx1_rst_n     (rx_rst_n[1]),
    .tx0_data      (tx_data[0]),
    .tx1_data      (tx_data[1]),
    .rx0_data      (rx_data[0]),
    .rx1_data      (rx_data[1]),
    .txw_valid     (txw_valid),
    .txw_data      (txw_data),
    .txw_index     (txw_index),
    .txw_parity    (txw_parity),
    .txw_empty     (txw_empty),
    .rxw_valid     (rxw_valid),
    .rxw_data      (rxw_data),
    .rxw_addr      (rxw_addr),
    .rxw_bank      (rxw_bank),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_commit    (cfg_commit),
    .frame_strobe  (frame_strobe),
    .frame_parity  (frame_parity),
    .status_valid  (status_valid),
    .status_parity (status_parity),
    .status_flags  (status_flags),
    .status_busy   (status_busy),
    .scan_mode     (1'b0),
    .scan_enable   (1'b0),
    .scan_in       (4'h0),
    .scan_out      (scan_out)
  );

  string test_name = "workload";
  int    failures = 0;
  int    last_frame = 10;

  // plan of each frame
  int          tx_offset [FRAMES];
  int          link_delay [FRAMES];
  logic [79:0] tx_table [FRAMES];
  logic [79:0] rx_table [FRAMES];
  bit          tx_enabled [FRAMES];
  bit          rx_enabled [FRAMES];
  arrival_t    arrival [FRAMES];
  word_kind_t  word_kind [FRAMES][64];
  logic [255:0] rx_xor [FRAMES][64];
  int          late_index [FRAMES];
  int          skip_index [FRAMES];
  int          empty_index [FRAMES];
  int          late_words [FRAMES];
  logic [4:0]  tx_flags [FRAMES];
  bit          tx_checked [FRAMES];
  rx_kind_t    rx_kind [FRAMES];
  logic [3:0]  rx_flags [FRAMES];
  int          first_link = 1;
  int          rx_shift = 0;
  int          link_base [FRAMES];
  int          reset_cycle = -1;

  // words from empty positions besides empty_index
  logic [63:0] empty_words [FRAMES] = '{default: '0};

  // receive window sweep: offsets from beat 0 at the lane pins to the release
  localparam int ELASTIC_DEPTH = 32;
  localparam int WINDOW_LATE   = 7;
  localparam int WINDOW_EARLY  = ELASTIC_DEPTH - 2;
  localparam int SWEEP_SKEW    = (WINDOW_EARLY - WINDOW_LATE) / 2;
  localparam int REFUSE_REACH  = 6;
  localparam int SETTLE_DELAY  = 160;
  localparam int SETTLE_FRAMES = 5;
  localparam int SWEEP_WRITE_LAG = 6;

  typedef enum int {
    SWEEP_SETTLE,
    SWEEP_POINT,
    SWEEP_REFUSE,
    SWEEP_STEP
  } sweep_kind_t;

  bit           rx_plan_checked = 1'b1;
  bit           sweep_done = 1'b1;
  real          rx_step [2] = '{0.0, 0.0};
  int           sync_entry [2][int];
  int           sweep_delay [int];
  sweep_kind_t  sweep_kind [int];
  string        sweep_name [int];
  int           sweep_frame = 1;
  int           sweep_entry [2];
  int           sweep_counts [2];
  int           seen_status_cycle [$];
  logic         seen_status_parity [$];
  logic [3:0]   seen_status_flags [$];
  int           seen_write_cycle [$];
  int           seen_write_address [$];
  logic         seen_write_bank [$];
  logic [255:0] seen_write_data [$];

  // loop path faults
  int          corrupt_frame [$];
  int          corrupt_position [$];
  int          corrupt_lane [$];
  logic [31:0] corrupt_mask [$];
  int          lane_delay [2] = '{16, 20};

  // core resets and enables of the scenarios
  int          core_reset_at [$];
  int          core_reset_length = 20;
  int          busy_commit_at [$];
  int          busy_rise_at [$];

  // tx_clk pauses and the beats checked after each
  int          pause_at [$];
  int          pause_length = 16;
  int          pause_frame = 0;
  int          pause_next = 0;
  int          pause_gap = -1;
  int          pause_left = 0;

  // observations
  int           write_count [FRAMES][64];
  logic [255:0] write_data [FRAMES][64];
  int           bank_errors [FRAMES];
  int           tx_words [FRAMES];
  int           status_count [FRAMES];
  logic [3:0]   status_seen [FRAMES];
  bit           status_early [FRAMES];
  bit           status_outside [FRAMES];

  // word schedule, one word per core cycle
  int word_at [int];

  // configuration writes by cycle
  logic [8:0]  config_address [int];
  logic [31:0] config_data [int];

  function automatic void fail(string text);
    failures++;
    if (failures <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int frame_start(int frame);
    return FIRST_START + FRAME_CYCLES * frame;
  endfunction

  function automatic logic [79:0] default_table();
    logic [79:0] slots = '0;
    for (int slot = 1; slot < 80; slot++) begin
      slots[slot] = (slot % 5) != 0;
    end
    return slots;
  endfunction

  function automatic logic [79:0] first_slots_table(int count);
    logic [79:0] slots = '0;
    for (int slot = 1; slot <= count; slot++) begin
      slots[slot] = 1'b1;
    end
    return slots;
  endfunction

  // slot that carries data slot index, or -1
  function automatic int slot_of(logic [79:0] slots, int index);
    int count = 0;
    for (int slot = 1; slot < 80; slot++) begin
      if (slots[slot]) begin
        if (count == index) begin
          return slot;
        end
        count++;
        if (count == 64) begin
          return -1;
        end
      end
    end
    return -1;
  endfunction

  function automatic int data_slots(logic [79:0] slots);
    int count = 0;
    for (int slot = 1; slot < 80; slot++) begin
      count += int'(slots[slot]);
    end
    return (count > 64) ? 64 : count;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] word_value(int frame, int index);
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[32*part +: 32] = mix(32'(frame * 4096 + index * 16 + part) ^ 32'h5A17C0DE);
    end
    return word;
  endfunction

  function automatic logic [255:0] sent_word(int frame, int index);
    return (word_kind[frame][index] == WORD_SENT) ? word_value(frame, index) : '0;
  endfunction

  function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [63:0] beat);
    logic [31:0] next = crc;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      logic feedback = next[31] ^ beat[bit_index];
      next = {next[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
    end
    return next;
  endfunction

  // plan helpers
  function automatic void write_config(int at_cycle, logic [7:0] address, logic [31:0] data);
    config_address[at_cycle] = {1'b0, address};
    config_data[at_cycle] = data;
  endfunction

  function automatic void write_commit(int at_cycle);
    config_address[at_cycle] = 9'h100;
    config_data[at_cycle] = '0;
  endfunction

  function automatic void write_slots(int at_cycle, logic [7:0] base, logic [79:0] slots);
    logic [95:0] words = {16'h0, slots};
    for (int word = 0; word < 3; word++) begin
      write_config(at_cycle + word, base + 8'(word), words[32*word +: 32]);
    end
  endfunction

  function automatic void corrupt(int frame, int position, int lane, logic [31:0] mask);
    corrupt_frame.push_back(frame);
    corrupt_position.push_back(position);
    corrupt_lane.push_back(lane);
    corrupt_mask.push_back(mask);
  endfunction

  // bit of a data beat, seen as a word bit
  function automatic void corrupt_word(int frame, int index, int beat, int lane, int bit_index);
    int slot = slot_of(tx_table[frame], index);
    corrupt(frame, 4 * slot + beat, lane, 32'(1) << bit_index);
    rx_xor[frame][index][64 * beat + 32 * lane + bit_index] = 1'b1;
  endfunction

  function automatic void expect_rx(int first, int last, rx_kind_t kind);
    for (int frame = first; frame <= last && frame < FRAMES; frame++) begin
      rx_kind[frame] = kind;
    end
  endfunction

  function automatic void set_offsets(int from_frame, int offset, int delay);
    for (int frame = from_frame; frame < FRAMES; frame++) begin
      tx_offset[frame] = offset;
      link_delay[frame] = delay;
    end
  endfunction

  function automatic void set_tables(int from_frame, logic [79:0] slots);
    for (int frame = from_frame; frame < FRAMES; frame++) begin
      tx_table[frame] = slots;
      rx_table[frame] = slots;
    end
  endfunction

  function automatic void plan_defaults();
    for (int frame = 0; frame < FRAMES; frame++) begin
      tx_offset[frame] = 16;
      link_delay[frame] = 64;
      tx_table[frame] = default_table();
      rx_table[frame] = default_table();
      tx_enabled[frame] = frame >= first_link;
      rx_enabled[frame] = frame >= first_link;
      link_base[frame] = first_link;
      arrival[frame] = ARRIVE_INGEST;
      late_index[frame] = -1;
      skip_index[frame] = -1;
      empty_index[frame] = -1;
      late_words[frame] = 0;
      tx_flags[frame] = '0;
      tx_checked[frame] = 1'b1;
      rx_kind[frame] = RX_GOOD;
      rx_flags[frame] = '0;
      bank_errors[frame] = 0;
      tx_words[frame] = 0;
      status_count[frame] = 0;
      status_seen[frame] = '0;
      status_early[frame] = 1'b0;
      status_outside[frame] = 1'b0;
      for (int index = 0; index < 64; index++) begin
        word_kind[frame][index] = WORD_SENT;
        rx_xor[frame][index] = '0;
        write_count[frame][index] = 0;
        write_data[frame][index] = '0;
      end
    end

    // the lanes lock on the second sync pattern, and that frame may be released already
    rx_kind[0] = RX_NONE;
    rx_kind[first_link] = RX_LOST;
    rx_kind[first_link + 1] = RX_MAYBE;
    if (first_link > 0) begin
      tx_flags[first_link - 1] = 5'(1 << FLAG_NO_PREVIOUS);
    end
  endfunction

  // With no frame in progress, a commit in commit_at sets status_busy for the third cycle after
  // it alone, and status_busy rises again one cycle ahead of the link frame start.
  function automatic void expect_busy_rise(int commit_at, int frame);
    busy_commit_at.push_back(commit_at);
    busy_rise_at.push_back(frame_start(frame) + tx_offset[frame] - 1);
  endfunction

  // a core reset in cut_frame and the enable written again at enable_at and committed at
  // commit_at, so that link frame first_link is the first one sent and the frames between are
  // neither sent nor received
  function automatic void plan_core_reset(int at_cycle, int enable_at, int commit_at, int cut_frame,
                                          int first_link);
    core_reset_at.push_back(at_cycle);
    write_config(enable_at, 8'h00, 32'h1);
    write_commit(commit_at);
    tx_checked[cut_frame] = 1'b0;
    rx_kind[cut_frame] = RX_CUT;
    for (int frame = cut_frame; frame < first_link; frame++) begin
      tx_enabled[frame] = 1'b0;
    end
    for (int frame = cut_frame + 1; frame < first_link; frame++) begin
      rx_enabled[frame] = 1'b0;
      rx_kind[frame] = RX_NONE;
    end
    for (int frame = first_link; frame < FRAMES; frame++) begin
      link_base[frame] = first_link;
    end
    tx_flags[first_link - 1] = 5'(1 << FLAG_NO_PREVIOUS);
  endfunction

  // beat of a data or idle slot of a link frame as the framer forms it
  function automatic logic [63:0] formed_beat(int frame, int position);
    int slot = position / 4;
    int index = 0;
    if (slot >= 80 || !tx_table[frame][slot]) begin
      return '0;
    end
    for (int earlier = 1; earlier < slot; earlier++) begin
      index += int'(tx_table[frame][earlier]);
    end
    if (index >= 64) begin
      return '0;
    end
    return sent_word(frame, index)[64 * (position % 4) +: 64];
  endfunction

  // ingest position of word index i of port 0 under the map after reset
  function automatic int ingest_position(int index);
    return 80 * (index / 16) + 5 * (index % 16) + 1;
  endfunction

  function automatic int framer_slot_cycle(int frame, int index);
    return frame_start(frame) + tx_offset[frame] + 4 * slot_of(tx_table[frame], index);
  endfunction

  function automatic void schedule_word(int at_cycle, int frame, int index);
    int slot_cycle = at_cycle;
    while (word_at.exists(slot_cycle)) begin
      slot_cycle++;
    end
    word_at[slot_cycle] = 64 * frame + index;
  endfunction

  function automatic void plan_words();
    for (int frame = 0; frame < FRAMES; frame++) begin
      int count = data_slots(tx_table[frame]);
      if (!tx_enabled[frame]) begin
        continue;
      end
      for (int index = 0; index < 64; index++) begin
        int at_cycle;
        if (index >= count) begin
          word_kind[frame][index] = WORD_ZERO;
          continue;
        end
        if (index < late_words[frame]) begin
          continue;
        end
        if (index == skip_index[frame]) begin
          word_kind[frame][index] = WORD_ZERO;
          tx_flags[frame][FLAG_MISSING] = 1'b1;
          continue;
        end
        case (arrival[frame])
          ARRIVE_INGEST: at_cycle = frame_start(frame) + ingest_position(index) + 6;
          ARRIVE_SLOT:   at_cycle = framer_slot_cycle(frame, index) - 10;
          default:       at_cycle = frame_start(frame) + 3 + index;
        endcase
        if (index == late_index[frame]) begin
          at_cycle = framer_slot_cycle(frame, index) + 20;
          word_kind[frame][index] = WORD_ZERO;
          tx_flags[frame][FLAG_LATE] = 1'b1;
          tx_flags[frame][FLAG_MISSING] = 1'b1;
        end
        if (index == empty_index[frame]) begin
          word_kind[frame][index] = WORD_ZERO;
          tx_flags[frame][FLAG_INCOMPLETE] = 1'b1;
        end
        if (arrival[frame] == ARRIVE_BURST) begin
          word_kind[frame][index] = WORD_EITHER;
          tx_flags[frame][FLAG_MISSING] = 1'b1;
          tx_flags[frame][FLAG_OVERFLOW] = 1'b1;
        end
        schedule_word(at_cycle, frame, index);
      end
    end

    // words sent after their slots fill the free cycles left by the others
    for (int frame = 0; frame < FRAMES; frame++) begin
      if (late_words[frame] == 0) begin
        continue;
      end
      for (int index = 0; index < late_words[frame]; index++) begin
        word_kind[frame][index] = WORD_ZERO;
        schedule_word(framer_slot_cycle(frame, late_words[frame] - 1) + 12 + index, frame, index);
      end
      tx_flags[frame][FLAG_LATE] = 1'b1;
      tx_flags[frame][FLAG_MISSING] = 1'b1;
    end

    // the peer's flags of a frame come back as the status of the frame that releases it
    for (int frame = rx_shift; frame < FRAMES; frame++) begin
      if (tx_flags[frame - rx_shift][3:0] != '0) begin
        rx_flags[frame][STATUS_PEER] = 1'b1;
      end
      for (int index = 0; index < 64; index++) begin
        if (rx_xor[frame - rx_shift][index] != '0) begin
          rx_flags[frame][STATUS_CRC] = 1'b1;
        end
      end
    end
  endfunction

  // data slots first to first + count - 1
  function automatic logic [79:0] slot_range_table(int first, int count);
    logic [79:0] slots = '0;
    for (int slot = first; slot < first + count; slot++) begin
      slots[slot] = 1'b1;
    end
    return slots;
  endfunction

  // Words 0 to 15 fill the TX FIFO ahead of the first data slot, and word 16 meets it full on txw_
  // drop cycles after the link frame start F_k + T (negative before it). The later words come
  // 10 cycles ahead of their slots.
  function automatic void plan_overflow(int frame, int drop, bit dropped_empty, bit other_empty);
    int start = frame_start(frame) + tx_offset[frame];
    tx_enabled[frame] = 1'b0;
    for (int index = 0; index < 16; index++) begin
      schedule_word(start + drop - 20 + index, frame, index);
    end
    schedule_word(start + drop, frame, 16);
    for (int index = 17; index < 64; index++) begin
      schedule_word(framer_slot_cycle(frame, index) - 10, frame, index);
    end
    word_kind[frame][16] = WORD_ZERO;
    empty_words[frame][16] = dropped_empty;
    if (other_empty) begin
      empty_words[frame][30] = 1'b1;
      word_kind[frame][30] = WORD_ZERO;
      tx_flags[frame][FLAG_INCOMPLETE] = 1'b1;
    end
    tx_flags[frame][FLAG_MISSING] = 1'b1;
    tx_flags[(drop < 0) ? frame - 1 : frame][FLAG_OVERFLOW] = 1'b1;
  endfunction

  // scenarios
  function automatic void plan_test();
    plan_defaults();
    write_config(frame_start(0) + 150, 8'h00, 32'h1);
    write_commit(frame_start(0) + 152);

    case (test_name)
      "workload": begin
        last_frame = 12;
      end

      "link_errors": begin
        last_frame = 14;
        empty_index[3] = 7;
        skip_index[4] = 20;
        late_index[5] = 30;
        corrupt_word(6, 10, 2, 1, 5);
        corrupt(7, 1, 0, 32'h0000_0004);
        rx_flags[7][STATUS_SEQUENCE] = 1'b1;
        rx_flags[8][STATUS_SEQUENCE] = 1'b1;
        arrival[10] = ARRIVE_BURST;

        // late words are refused at the FIFO input, so the words behind them keep their slots
        late_words[12] = 32;
      end

      "alignment": begin
        last_frame = 27;
        // one missed pattern keeps the lock, two lose it at the second
        corrupt(5, 0, 1, 32'h0001_0000);
        corrupt(9, 0, 0, 32'h0000_0100);
        corrupt(10, 0, 0, 32'h0000_0100);
        expect_rx(9, 11, RX_LOST);
        expect_rx(12, 12, RX_MAYBE);

        // lane 1 repeats two beats, so its marks stay where the lock counts them
        expect_rx(15, 15, RX_FLAGGED);
        expect_rx(16, 17, RX_LOST);
        expect_rx(18, 18, RX_MAYBE);

        // lane 1 loses one clock edge but no beat, which its elastic buffer absorbs while
        // the marks are read 320 cycles apart, so frame 20 stays good

        // lane 0 loses one clock edge and its beat, so its patterns move
        expect_rx(23, 23, RX_FLAGGED);
        expect_rx(24, 25, RX_LOST);
        expect_rx(26, 26, RX_MAYBE);
        for (int frame = 15; frame <= 26; frame++) begin
          for (int index = 0; index < 64; index++) begin
            word_kind[frame][index] = WORD_UNCHECKED;
          end
        end
      end

      "lane_resets": begin
        last_frame = 28;
        expect_rx(4, 5, RX_LOST);
        expect_rx(6, 6, RX_MAYBE);
        expect_rx(9, 10, RX_LOST);
        expect_rx(11, 11, RX_MAYBE);
        expect_rx(14, 14, RX_FLAGGED);
        expect_rx(15, 17, RX_MAYBE);
        tx_checked[13] = 1'b0;
        tx_checked[14] = 1'b0;
        tx_checked[15] = 1'b0;
        for (int index = 0; index < 64; index++) begin
          word_kind[14][index] = WORD_UNCHECKED;
        end

        // a reset just before a release empties the buffer, so that release and the next must fail
        expect_rx(18, 18, RX_LOST);
        expect_rx(19, 20, RX_REFUSED);
        expect_rx(21, 21, RX_MAYBE);
        expect_rx(24, 25, RX_LOST);
        expect_rx(26, 26, RX_MAYBE);
      end

      // The lanes keep their lock through each core reset, so the first frame after the port is
      // enabled again is received whole. The enable comes in the first cycle after the reset, 240
      // cycles after it, and at F_k + 150 of the next frame with its commit two cycles later.
      // status_busy rises one cycle ahead of the first link frame after each enable.
      "core_reset": begin
        last_frame = 19;
        expect_busy_rise(frame_start(0) + 152, first_link);
        plan_core_reset(frame_start(3) + 200, frame_start(3) + 220, frame_start(3) + 221, 3, 4);
        expect_busy_rise(frame_start(3) + 221, 4);
        plan_core_reset(frame_start(6) + 200, frame_start(7) + 140, frame_start(7) + 141, 6, 8);
        expect_busy_rise(frame_start(7) + 141, 8);
        plan_core_reset(frame_start(13) + 200, frame_start(14) + 150, frame_start(14) + 152, 13, 15);
        expect_busy_rise(frame_start(14) + 152, 15);
      end

      "config": begin
        last_frame = 13;
        write_config(frame_start(0) + 120, 8'h01, 32'd40);
        write_config(frame_start(0) + 122, 8'h02, 32'd88);
        write_slots(frame_start(0) + 124, 8'h10, first_slots_table(64));
        write_slots(frame_start(0) + 130, 8'h20, first_slots_table(64));
        set_offsets(0, 40, 88);
        set_tables(0, first_slots_table(64));
        for (int frame = 0; frame < FRAMES; frame++) begin
          arrival[frame] = ARRIVE_SLOT;
        end

        // both tables change at the end of the frames in progress
        write_slots(frame_start(5) + 200, 8'h10, default_table());
        write_slots(frame_start(5) + 206, 8'h20, default_table());
        write_commit(frame_start(5) + 212);
        set_tables(6, default_table());

        // a longer delay leaves frame 9 without a successor in the same read
        write_config(frame_start(9) + 200, 8'h02, 32'd92);
        write_commit(frame_start(9) + 202);
        set_offsets(10, 40, 92);
        rx_kind[9] = RX_ALIGNED_END;
      end

      // beat 0 of lane 0 enters its pins 28 cycles before the release at D = 69, 32 cycles
      // before it at D = 73, and beat 0 of lane 1 enters 12 cycles before it at D = 57
      "window": begin
        last_frame = 13;
        write_config(frame_start(0) + 122, 8'h02, 32'd69);
        set_offsets(0, 16, 69);
        write_config(frame_start(5) + 200, 8'h02, 32'd73);
        write_commit(frame_start(5) + 202);
        set_offsets(6, 16, 73);
        rx_kind[5] = RX_ALIGNED_END;
        expect_rx(6, 9, RX_REFUSED);
        write_config(frame_start(9) + 200, 8'h02, 32'd57);
        write_commit(frame_start(9) + 202);
        set_offsets(10, 16, 57);
        expect_rx(10, 10, RX_MAYBE);
      end

      // an offset past one frame, with eight data slots so that the FIFO holds a frame's words
      // until they are sent. Link frame 0 starts after the first frame start that follows the
      // enable, so it is sent, but its words came before the enable and are missing. Each link
      // frame comes back in time for the release of the next frame.
      "offset_high": begin
        last_frame = 10;
        first_link = 0;
        plan_defaults();
        rx_shift = 1;
        rx_kind[0] = RX_NONE;
        rx_kind[1] = RX_LOST;
        rx_kind[2] = RX_MAYBE;
        write_config(frame_start(0) + 120, 8'h01, 32'd340);
        write_config(frame_start(0) + 122, 8'h02, 32'd68);
        write_slots(frame_start(0) + 124, 8'h10, first_slots_table(8));
        write_slots(frame_start(0) + 130, 8'h20, first_slots_table(8));
        set_offsets(0, 340, 68);
        set_tables(0, first_slots_table(8));
        tx_enabled[0] = 1'b0;
        tx_flags[0][FLAG_MISSING] = 1'b1;
        for (int index = 0; index < 64; index++) begin
          word_kind[0][index] = WORD_ZERO;
        end
      end

      // Each case drops word 16 at a full FIFO, a sample word or one from an empty position, alone or
      // beside an empty-position word that is sent. The dropped word's slot goes out idle and sets
      // missing. Overflow goes into the next sync slot, which opens the word's own link frame when
      // the word comes before that frame starts. Incomplete stands only for words that are sent.
      "tx_overflow": begin
        last_frame = 23;
        write_config(frame_start(0) + 120, 8'h01, 32'd40);
        write_config(frame_start(0) + 122, 8'h02, 32'd88);
        write_slots(frame_start(0) + 124, 8'h10, slot_range_table(8, 64));
        write_slots(frame_start(0) + 130, 8'h20, slot_range_table(8, 64));
        set_offsets(0, 40, 88);
        set_tables(0, slot_range_table(8, 64));
        for (int frame = 0; frame < FRAMES; frame++) begin
          arrival[frame] = ARRIVE_SLOT;
        end
        plan_overflow(3, 22, 1'b0, 1'b0);
        plan_overflow(5, 22, 1'b1, 1'b0);
        plan_overflow(7, 22, 1'b0, 1'b1);
        plan_overflow(9, 22, 1'b1, 1'b1);
        plan_overflow(11, -10, 1'b0, 1'b0);
        plan_overflow(13, -10, 1'b1, 1'b0);
        plan_overflow(15, -10, 1'b0, 1'b1);
        plan_overflow(17, -10, 1'b1, 1'b1);
        plan_overflow(19, -1, 1'b0, 1'b0);
        plan_overflow(21, 0, 1'b0, 1'b0);
      end

      // beat 0 steps one cycle at a time across both ends of the window, checked by the sweep below
      "rx_window": begin
        last_frame = 0;
        rx_plan_checked = 1'b0;
        sweep_done = 1'b0;
        lane_delay = '{28, 28};
      end

      // beat 0 of link frame 5 enters lane 0 at the first rx0_clk edge after core_rst_n is
      // sampled high, which is one beat before the lane takes beats again, so the release
      // of frame 6 must fail although lane 1 holds its mark
      "reset_release": begin
        int release_at;
        last_frame = 10;
        rx_shift = 1;
        lane_delay = '{245, 249};
        write_config(frame_start(0) + 120, 8'h01, 32'd60);
        write_config(frame_start(0) + 122, 8'h02, 32'd20);
        set_offsets(0, 60, 20);
        expect_rx(1, 2, RX_LOST);
        expect_rx(3, 3, RX_MAYBE);

        release_at = frame_start(6) - 7;
        plan_core_reset(release_at - core_reset_length, release_at, release_at + 1, 5, 6);
        write_config(release_at + 2, 8'h02, 32'd20);
        write_config(release_at + 3, 8'h01, 32'd60);
        write_commit(release_at + 4);
        rx_kind[6] = RX_REFUSED;
      end

      // tx_clk stops for 16 cycles among the data slots of every third link frame from 4 on.
      // The TX crossing FIFO runs full, keeps its beats and drops those formed later, so the
      // lanes go on with one gap and the peer flags or loses the next frames. Each pause starts
      // one cycle later in its frame, so the oldest beat held sits once in each entry.
      "tx_clock_pause": begin
        last_frame = 29;
        write_slots(frame_start(0) + 124, 8'h10, first_slots_table(64));
        write_slots(frame_start(0) + 130, 8'h20, first_slots_table(64));
        set_tables(0, first_slots_table(64));
        for (int frame = 0; frame < FRAMES; frame++) begin
          arrival[frame] = ARRIVE_SLOT;
        end
        for (int pause = 0; pause < 8; pause++) begin
          int frame = 4 + 3 * pause;
          pause_at.push_back(frame_start(frame) + 150 + pause);
          tx_flags[frame][FLAG_MISSING] = 1'b1;
          expect_rx(frame, frame, RX_FLAGGED);
          expect_rx(frame + 1, frame + 2, RX_MAYBE);
        end
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    plan_words();
  endfunction

  // clocks at the same frequency, each with its own fixed phase
  initial begin
    wait (clocks_ready);
    forever begin
      #(period / 2.0);
      cycle = cycle + 1;
      core_clk = 1'b1;
      #(period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_ready);
    #(0.3 * period);
    forever begin
      #(period / 2.0);
      tx_clk = 1'b1;
      #(period / 2.0);
      tx_clk = 1'b0;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    initial begin
      rx_clk[lane] = 1'b0;
      wait (clocks_ready);
      #((0.55 + 0.25 * lane) * period);
      forever begin
        #(period / 2.0);
        if (rx_hold[lane]) begin
          #(period);
          rx_hold[lane] = 1'b0;
        end
        if (rx_step[lane] != 0.0) begin
          #(rx_step[lane] * period);
          rx_step[lane] = 0.0;
        end
        rx_clk[lane] = 1'b1;
        #(period / 2.0);
        rx_clk[lane] = 1'b0;
      end
    end
  end

  // core side stimulus
  always @(posedge core_clk) begin
    int frame;
    int word_frame;
    int index;
    bit strobe;

    // fields without their valid carry noise, which the partition must ignore
    txw_valid  <= 1'b0;
    txw_data   <= {8{$urandom()}};
    txw_index  <= 6'($urandom());
    txw_parity <= 1'($urandom());
    txw_empty  <= 1'($urandom());
    cfg_valid  <= 1'b0;
    cfg_addr   <= 8'($urandom());
    cfg_data   <= $urandom();
    cfg_commit <= 1'b0;

    frame = (cycle - FIRST_START - 4) / FRAME_CYCLES;
    strobe = (cycle >= FIRST_START + 4) && ((cycle - FIRST_START - 4) % FRAME_CYCLES == 0);
    frame_strobe <= strobe;
    frame_parity <= strobe ? 1'(frame) : 1'($urandom());

    if (word_at.exists(cycle)) begin
      word_frame = word_at[cycle] / 64;
      index = word_at[cycle] % 64;
      txw_valid  <= 1'b1;
      txw_index  <= 6'(index);
      txw_parity <= 1'(word_frame);
      txw_empty  <= index == empty_index[word_frame] || empty_words[word_frame][index];
      txw_data   <= (index == empty_index[word_frame] || empty_words[word_frame][index]) ? '0
                    : word_value(word_frame, index);
    end

    if (config_address.exists(cycle)) begin
      if (config_address[cycle][8]) begin
        cfg_commit <= 1'b1;
      end else begin
        cfg_valid <= 1'b1;
        cfg_addr  <= config_address[cycle][7:0];
        cfg_data  <= config_data[cycle];
      end
    end
  end

  // TX lane monitor and loop path
  logic [31:0] history [2][HISTORY];
  int          tx_count = 0;
  bit          link_found = 1'b0;
  bit          link_resumed = 1'b0;
  int          link_frame = 0;
  int          link_position = 0;
  int          link_distance = -1;
  logic [31:0] link_crc = '1;
  bit          link_crc_valid = 1'b0;
  logic [4:0]  link_flags_seen = '0;
  logic [255:0] link_word = '0;
  int          link_index = 0;
  int          link_words = 0;

  function automatic int locate_link(int launch);
    for (int frame = 0; frame < FRAMES; frame++) begin
      int distance = launch - frame_start(frame) - tx_offset[frame];
      if (distance >= 8 && distance <= 14) begin
        return frame;
      end
    end
    return -1;
  endfunction

  function automatic void check_sync_beat(int frame, int beat, logic [63:0] value);
    int previous = frame - 1;
    case (beat)
      0: begin
        if (value != {SYNC_PATTERN, SYNC_PATTERN}) begin
          fail($sformatf("tx frame %0d: sync pattern %h", frame, value));
        end
      end
      1: begin
        link_flags_seen = value[36:32];
        if (value[31:0] != 32'(frame - link_base[frame])) begin
          fail($sformatf("tx frame %0d: frame number %0d, expected %0d", frame, value[31:0],
                         frame - link_base[frame]));
        end
        if (value[63:40] != '0 || value[39:37] != '0) begin
          fail($sformatf("tx frame %0d: flag word %h", frame, value[63:32]));
        end
        if (previous >= 0 && tx_checked[previous] && value[36:32] != tx_flags[previous]) begin
          fail($sformatf("tx frame %0d: flags %b of frame %0d, expected %b", frame, value[36:32], previous,
                         tx_flags[previous]));
        end
      end
      2: begin
        if (value[63:32] != '0) begin
          fail($sformatf("tx frame %0d: sync beat 2 lane 1 %h", frame, value[63:32]));
        end
        if (previous >= 0 && tx_checked[previous] && link_crc_valid && !link_flags_seen[FLAG_NO_PREVIOUS]
            && value[31:0] != link_crc) begin
          fail($sformatf("tx frame %0d: crc %h of frame %0d, computed %h", frame, value[31:0], previous,
                         link_crc));
        end
      end
      default: begin
        if (value != '0) begin
          fail($sformatf("tx frame %0d: sync beat 3 %h", frame, value));
        end
      end
    endcase
  endfunction

  function automatic void check_link_word(int frame, int index, logic [255:0] word);
    logic [255:0] expected = sent_word(frame, index);
    case (word_kind[frame][index])
      WORD_UNCHECKED: ;
      WORD_EITHER: begin
        if (word != '0 && word != word_value(frame, index)) begin
          fail($sformatf("tx frame %0d: data slot %0d carries neither its word nor zero", frame, index));
        end
      end
      default: begin
        if (word != expected) begin
          fail($sformatf("tx frame %0d: data slot %0d carries %h, expected %h", frame, index, word[63:0],
                         expected[63:0]));
        end else if (word_kind[frame][index] == WORD_SENT) begin
          tx_words[frame]++;
        end
      end
    endcase
  endfunction

  always @(posedge tx_clk) begin
    logic [63:0] beat;
    int launch;
    int slot;
    int slot_beat;
    logic [31:0] lane_value [2];

    beat = {tx_data[1], tx_data[0]};
    launch = cycle - 1;

    if (!core_rst_n && reset_cycle >= 0) begin
      link_found = 1'b0;
      link_resumed = 1'b0;
    end else if (!tx_rst_n) begin
      if (link_found) begin
        link_resumed = 1'b1;
      end
      link_found = 1'b0;
    end else if (!link_found) begin
      if (beat == {SYNC_PATTERN, SYNC_PATTERN}) begin
        link_frame = locate_link(launch);
        link_position = 0;
        link_crc_valid = 1'b0;
        if (link_frame < 0) begin
          fail($sformatf("tx sync at cycle %0d is not 8 to 14 cycles after a link frame start", launch));
          link_frame = 0;
        end else if (!link_resumed && link_frame != link_base[link_frame]) begin
          fail($sformatf("first tx link frame is frame %0d, expected %0d", link_frame, link_base[link_frame]));
        end
        link_distance = launch - frame_start(link_frame) - tx_offset[link_frame];
        link_found = 1'b1;
      end else if (beat != '0 && !link_resumed && (reset_cycle < 0 || launch > reset_cycle + 24)) begin
        fail($sformatf("tx beat %h before the first link frame", beat));
      end
    end else begin
      link_position++;
      if (link_position == 4 * 80) begin
        link_position = 0;
        link_frame++;
        if (launch - frame_start(link_frame) - tx_offset[link_frame] != link_distance) begin
          fail($sformatf("tx frame %0d: first beat %0d cycles after its start, earlier %0d", link_frame,
                         launch - frame_start(link_frame) - tx_offset[link_frame], link_distance));
        end
      end
    end

    if (link_found && link_frame < FRAMES) begin
      slot = link_position / 4;
      slot_beat = link_position % 4;
      if (slot == 0) begin
        if (tx_checked[link_frame] || slot_beat < 2) begin
          check_sync_beat(link_frame, slot_beat, beat);
        end
        if (slot_beat == 3) begin
          link_crc = '1;
          link_crc_valid = 1'b1;
          link_index = 0;
          link_words = data_slots(tx_table[link_frame]);
        end
      end else if (tx_table[link_frame][slot] && link_index < link_words) begin
        link_crc = crc_beat(link_crc, beat);
        link_word[64*slot_beat +: 64] = beat;
        if (slot_beat == 3) begin
          if (tx_checked[link_frame]) begin
            check_link_word(link_frame, link_index, link_word);
          end
          link_index++;
        end
      end else if (beat != '0 && tx_checked[link_frame]) begin
        fail($sformatf("tx frame %0d: idle slot %0d beat %0d is %h", link_frame, slot, slot_beat, beat));
      end
    end

    // loop path with its planned faults
    lane_value[0] = beat[31:0];
    lane_value[1] = beat[63:32];
    if (link_found) begin
      foreach (corrupt_frame[entry]) begin
        if (corrupt_frame[entry] == link_frame && corrupt_position[entry] == link_position) begin
          lane_value[corrupt_lane[entry]] ^= corrupt_mask[entry];
        end
      end
    end
    history[0][tx_count % HISTORY] = lane_value[0];
    history[1][tx_count % HISTORY] = lane_value[1];
    tx_count++;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_loop
    always @(posedge rx_clk[lane]) begin
      rx_data[lane] <= (tx_count > lane_delay[lane]) ? history[lane][(tx_count - lane_delay[lane]) % HISTORY] : '0;
    end
  end

  // flags of each sync slot in the overflow run
  always @(negedge tx_clk) begin
    if (test_name == "tx_overflow" && link_found && link_position == 1 && link_frame > 0) begin
      $display("tx frame %0d: sync slot flags %h for link frame %0d, expected %h", link_frame, link_flags_seen,
               link_frame - 1, tx_flags[link_frame - 1]);
    end
  end

  // receive side monitor
  function automatic int written_frame(int at_cycle, int index);
    for (int frame = FRAMES - 1; frame >= 0; frame--) begin
      int slot = slot_of(rx_table[frame], index);
      int first;
      if (slot < 0) begin
        continue;
      end
      first = frame_start(frame) + link_delay[frame] + 4 * slot + 3;
      if (at_cycle >= first && at_cycle < first + FRAME_CYCLES) begin
        return frame;
      end
    end
    return -1;
  endfunction

  always @(negedge core_clk) begin
    int frame;
    int open;
    bit early;

    if (rx_plan_checked && core_rst_n === 1'b1 && rxw_valid === 1'b1) begin
      frame = written_frame(cycle, int'(rxw_addr));
      if (frame < 0) begin
        fail($sformatf("rxw write of address %0d belongs to no frame", rxw_addr));
      end else begin
        if (!rx_enabled[frame]) begin
          fail($sformatf("rxw write of address %0d for frame %0d, port disabled", rxw_addr, frame));
        end
        if (rxw_bank != 1'(frame)) begin
          bank_errors[frame]++;
        end
        write_count[frame][rxw_addr]++;
        write_data[frame][rxw_addr] = rxw_data;
      end
    end

    if (rx_plan_checked && core_rst_n === 1'b1 && status_valid === 1'b1) begin
      frame = -1;
      early = 1'b0;
      for (int window = 0; window < FRAMES; window++) begin
        open = frame_start(window) + link_delay[window];
        if (cycle >= open && cycle <= open + STATUS_REACH) begin
          frame = (status_parity == 1'(window)) ? window : window - 1;
          early = status_parity == 1'(window);
        end
      end
      if (frame < 0) begin
        for (int window = 0; window < FRAMES - 1; window++) begin
          if (cycle > frame_start(window) + link_delay[window] + STATUS_REACH
              && cycle < frame_start(window + 1) + link_delay[window + 1]) begin
            frame = window;
          end
        end
        if (frame < 0 || status_parity != 1'(frame)) begin
          fail($sformatf("status of parity %0d flags %b at no frame's time", status_parity, status_flags));
          frame = -1;
        end else begin
          status_outside[frame] = 1'b1;
        end
      end
      if (frame >= 0) begin
        status_count[frame]++;
        status_seen[frame] = status_flags;
        status_early[frame] = early;
      end
    end
  end

  function automatic void check_words(int frame, bit complete);
    int count = data_slots(rx_table[frame]);
    int link = frame - rx_shift;
    for (int index = 0; index < 64; index++) begin
      logic [255:0] expected = sent_word(link, index) ^ rx_xor[link][index];
      if (index >= count) begin
        if (write_count[frame][index] != 0) begin
          fail($sformatf("frame %0d: address %0d written beyond the data slots", frame, index));
        end
        continue;
      end
      if (write_count[frame][index] > 1) begin
        fail($sformatf("frame %0d: address %0d written %0d times", frame, index, write_count[frame][index]));
      end
      if (!complete) begin
        continue;
      end
      if (write_count[frame][index] == 0) begin
        fail($sformatf("frame %0d: address %0d not written", frame, index));
        continue;
      end
      case (word_kind[link][index])
        WORD_UNCHECKED: ;
        WORD_EITHER: begin
          if (write_data[frame][index] != '0 && write_data[frame][index] != word_value(link, index)) begin
            fail($sformatf("frame %0d: address %0d holds neither its word nor zero", frame, index));
          end
        end
        default: begin
          if (write_data[frame][index] != expected) begin
            fail($sformatf("frame %0d: address %0d holds %h, expected %h", frame, index,
                           write_data[frame][index][63:0], expected[63:0]));
          end
        end
      endcase
    end
  endfunction

  function automatic int writes_of(int frame);
    int total = 0;
    for (int index = 0; index < 64; index++) begin
      total += write_count[frame][index];
    end
    return total;
  endfunction

  function automatic void evaluate(int frame);
    logic [3:0] flags = status_seen[frame];
    rx_kind_t kind = rx_kind[frame];

    if (kind == RX_CUT) begin
      if (status_count[frame] != 0 || bank_errors[frame] != 0) begin
        fail($sformatf("frame %0d: %0d statuses and %0d bank errors after a core reset", frame,
                       status_count[frame], bank_errors[frame]));
      end
      check_words(frame, 1'b0);
      return;
    end
    if (kind == RX_NONE) begin
      if (status_count[frame] != 0 || writes_of(frame) != 0) begin
        fail($sformatf("frame %0d: %0d statuses and %0d writes, none expected", frame, status_count[frame],
                       writes_of(frame)));
      end
      return;
    end
    if (bank_errors[frame] != 0) begin
      fail($sformatf("frame %0d: %0d writes to bank %0d", frame, bank_errors[frame], 1 - frame % 2));
    end
    if (status_count[frame] != 1) begin
      fail($sformatf("frame %0d: %0d statuses, expected one", frame, status_count[frame]));
      return;
    end
    if (status_early[frame]) begin
      $display("frame %0d: status %b at a failed release", frame, flags);
    end else if (status_outside[frame]) begin
      $display("frame %0d: status %b inside the frame, %0d writes", frame, flags, writes_of(frame));
    end else begin
      $display("frame %0d: status %b, %0d writes", frame, flags, writes_of(frame));
    end

    if (status_early[frame] && writes_of(frame) != 0) begin
      fail($sformatf("frame %0d: release failed but %0d words written", frame, writes_of(frame)));
    end
    if ((status_early[frame] || status_outside[frame]) && !flags[STATUS_ALIGN]) begin
      fail($sformatf("frame %0d: status %b off its window without alignment lost", frame, flags));
    end

    case (kind)
      RX_GOOD: begin
        if (status_early[frame] || status_outside[frame]) begin
          fail($sformatf("frame %0d: status off its window", frame));
        end
        if (flags != rx_flags[frame]) begin
          fail($sformatf("frame %0d: status flags %b, expected %b", frame, flags, rx_flags[frame]));
        end
        check_words(frame, 1'b1);
      end
      RX_MAYBE: begin
        if (flags == '0) begin
          check_words(frame, 1'b1);
        end else if (!flags[STATUS_ALIGN]) begin
          fail($sformatf("frame %0d: status flags %b, expected clean or alignment lost", frame, flags));
        end else begin
          check_words(frame, 1'b0);
        end
      end
      RX_REFUSED: begin
        if (!status_early[frame] || !flags[STATUS_ALIGN]) begin
          fail($sformatf("frame %0d: status flags %b, expected a failed release", frame, flags));
        end
      end
      RX_LOST: begin
        if (!flags[STATUS_ALIGN]) begin
          fail($sformatf("frame %0d: status flags %b, expected alignment lost", frame, flags));
        end
        check_words(frame, 1'b0);
      end
      RX_ALIGNED_END: begin
        if (status_early[frame] || status_outside[frame]) begin
          fail($sformatf("frame %0d: status off its window", frame));
        end
        if ((flags & ~(rx_flags[frame] | 4'b0001)) != '0) begin
          fail($sformatf("frame %0d: status flags %b, the frame was aligned", frame, flags));
        end
        check_words(frame, 1'b1);
      end
      default: begin
        if (flags == '0) begin
          fail($sformatf("frame %0d: clean status, expected a flagged one", frame));
        end
        check_words(frame, 1'b0);
      end
    endcase
  endfunction

  // receive window sweep
  for (genvar lane = 0; lane < 2; lane++) begin : g_entry
    always @(posedge rx_clk[lane]) begin
      if (rx_data[lane] == SYNC_PATTERN && cycle >= FIRST_START) begin
        sync_entry[lane][(cycle - FIRST_START) / FRAME_CYCLES] = cycle;
      end
    end
  end

  always @(negedge core_clk) begin
    if (!rx_plan_checked && core_rst_n === 1'b1) begin
      if (status_valid === 1'b1) begin
        seen_status_cycle.push_back(cycle);
        seen_status_parity.push_back(status_parity);
        seen_status_flags.push_back(status_flags);
      end
      if (rxw_valid === 1'b1) begin
        seen_write_cycle.push_back(cycle);
        seen_write_address.push_back(int'(rxw_addr));
        seen_write_bank.push_back(rxw_bank);
        seen_write_data.push_back(rxw_data);
      end
    end
  end

  function automatic bit in_window(int offset);
    return offset >= WINDOW_LATE && offset <= WINDOW_EARLY;
  endfunction

  // outcome of one frame of the sweep: released with every word at its slot, or refused
  function automatic void sweep_check(int frame);
    int release_cycle = frame_start(frame) + sweep_delay[frame];
    int offset [2];
    bit accept = 1'b1;
    int statuses = 0;
    int status_lag = -1;
    logic [3:0] flags = '0;
    int words = 0;
    int misplaced = 0;
    string outcome;

    if (sweep_kind[frame] == SWEEP_SETTLE) begin
      return;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (!sync_entry[lane].exists(frame)) begin
        fail($sformatf("rx window frame %0d: no beat 0 on lane %0d", frame, lane));
        return;
      end
      offset[lane] = release_cycle - sync_entry[lane][frame];
      accept = accept && in_window(offset[lane]);
    end
    if (sweep_kind[frame] == SWEEP_REFUSE && accept) begin
      fail($sformatf("rx window frame %0d: refusing frame has offsets %0d %0d", frame, offset[0], offset[1]));
    end

    foreach (seen_status_cycle[entry]) begin
      if (seen_status_parity[entry] == 1'(frame) && seen_status_cycle[entry] >= release_cycle
          && seen_status_cycle[entry] < release_cycle + FRAME_CYCLES + 40) begin
        statuses++;
        flags = seen_status_flags[entry];
        status_lag = seen_status_cycle[entry] - release_cycle;
      end
    end
    foreach (seen_write_cycle[entry]) begin
      int lag = seen_write_cycle[entry] - release_cycle;
      if (seen_write_bank[entry] == 1'(frame) && lag > 0 && lag < FRAME_CYCLES + 12) begin
        int address = seen_write_address[entry];
        words++;
        if (lag != 4 * slot_of(default_table(), address) + SWEEP_WRITE_LAG
            || seen_write_data[entry] != sent_word(frame, address)) begin
          misplaced++;
        end
      end
    end

    if (statuses == 1 && !flags[STATUS_ALIGN]) begin
      outcome = $sformatf("released, status %b, %0d words, %0d off their slot or data", flags, words, misplaced);
    end else if (statuses == 1) begin
      outcome = $sformatf("refused, status %b %0d cycles after the release, %0d words", flags, status_lag, words);
    end else begin
      outcome = $sformatf("%0d statuses, %0d words", statuses, words);
    end
    $display("rx window %s: frame %0d D %0d lane offsets %0d %0d: %s", sweep_name[frame], frame,
             sweep_delay[frame], offset[0], offset[1], outcome);

    if (accept) begin
      if (statuses != 1 || flags != 4'b0001 || words != 64 || misplaced != 0) begin
        fail($sformatf("rx window frame %0d: offsets %0d %0d must be released and aligned", frame, offset[0],
                       offset[1]));
      end
    end else if (statuses != 1 || flags != 4'b0010 || status_lag > REFUSE_REACH || words != 0) begin
      fail($sformatf("rx window frame %0d: offsets %0d %0d must be refused at the release", frame, offset[0],
                     offset[1]));
    end
    if (sweep_kind[frame] != SWEEP_REFUSE) begin
      sweep_counts[accept]++;
    end
  endfunction

  // Frame sweep_frame runs with link delay D, written in the frame before it once that frame has
  // tried its release. The frame two back has closed by then and is checked.
  task automatic sweep_run(int delay, sweep_kind_t kind, string name);
    int frame = sweep_frame;
    wait_cycle(frame_start(frame - 1) + 230);
    write_config(frame_start(frame - 1) + 240, 8'h02, 32'(delay));
    write_commit(frame_start(frame - 1) + 242);
    sweep_delay[frame] = delay;
    sweep_kind[frame] = kind;
    sweep_name[frame] = name;
    if (sweep_delay.exists(frame - 2)) begin
      sweep_check(frame - 2);
    end
    sweep_frame++;
  endtask

  // settle frames refuse every release while the lanes lock again, and the last one gives the
  // cycles of each frame in which the lanes take beat 0
  task automatic sweep_settle();
    int last;
    for (int frame = 0; frame < SETTLE_FRAMES; frame++) begin
      sweep_run(SETTLE_DELAY, SWEEP_SETTLE, "settle");
    end
    last = sweep_frame - 2;
    wait_cycle(frame_start(last) + 200);
    for (int lane = 0; lane < 2; lane++) begin
      sweep_entry[lane] = sync_entry[lane].exists(last) ? sync_entry[lane][last] - frame_start(last) : -1;
    end
  endtask

  // lanes moved by their loop delays to enter at these cycles, once the last planned frame has
  // tried its release and the one before it has been received
  task automatic sweep_place(int entry0, int entry1);
    wait_cycle(frame_start(sweep_frame - 1) + 200);
    lane_delay[0] = lane_delay[0] + entry0 - sweep_entry[0];
    lane_delay[1] = lane_delay[1] + entry1 - sweep_entry[1];
    sweep_settle();
    if (sweep_entry[0] != entry0 || sweep_entry[1] != entry1) begin
      fail($sformatf("rx window: lanes enter at %0d %0d, planned %0d %0d", sweep_entry[0], sweep_entry[1],
                     entry0, entry1));
    end
  endtask

  // one frame from a search at each offset, and a refused frame after it so that the next one
  // searches again
  task automatic sweep_points(int lane, int first, int last, string name);
    for (int offset = first; offset <= last; offset++) begin
      sweep_run(sweep_entry[lane] + offset, SWEEP_POINT, name);
      sweep_run(sweep_entry[lane] + offset + WINDOW_EARLY + 10, SWEEP_REFUSE, "refuse");
    end
  endtask

  task automatic run_rx_window();
    int base;
    sweep_settle();

    // lane clocks 0.55 and 0.80 of a cycle behind core_clk, then 0.95 and 0.25
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        wait_cycle(frame_start(sweep_frame - 1) + 200);
        rx_step = '{0.4, 0.45};
        sweep_settle();
      end
      base = sweep_entry[0];
      sweep_place(base, base);
      sweep_points(0, WINDOW_LATE - 3, WINDOW_EARLY + 4, $sformatf("phase %0d both lanes", phase));
      for (int offset = WINDOW_LATE - 3; offset <= WINDOW_EARLY + 4; offset++) begin
        sweep_run(base + offset, SWEEP_STEP, $sformatf("phase %0d both lanes running on", phase));
      end
      sweep_place(base, base - SWEEP_SKEW);
      sweep_points(0, WINDOW_LATE - 3, WINDOW_LATE + 7, $sformatf("phase %0d lane 0 late", phase));
      sweep_place(base, base + SWEEP_SKEW);
      sweep_points(0, WINDOW_EARLY - 5, WINDOW_EARLY + 4, $sformatf("phase %0d lane 0 early", phase));
      sweep_place(base - SWEEP_SKEW, base);
      sweep_points(1, WINDOW_LATE - 3, WINDOW_LATE + 7, $sformatf("phase %0d lane 1 late", phase));
      sweep_place(base + SWEEP_SKEW, base);
      sweep_points(1, WINDOW_EARLY - 5, WINDOW_EARLY + 4, $sformatf("phase %0d lane 1 early", phase));
    end

    // the last two frames close
    sweep_run(SETTLE_DELAY, SWEEP_SETTLE, "settle");
    sweep_run(SETTLE_DELAY, SWEEP_SETTLE, "settle");
    $display("rx window: %0d frames refused and %0d released as the window of %0d to %0d cycles expects",
             sweep_counts[0], sweep_counts[1], WINDOW_LATE, WINDOW_EARLY);
    sweep_done = 1'b1;
  endtask

  initial begin
    wait (clocks_ready);
    if (test_name == "rx_window") begin
      run_rx_window();
    end
  end

  // lane faults of the scenarios
  task automatic wait_cycle(int at_cycle);
    while (cycle < at_cycle) begin
      @(posedge core_clk);
    end
  endtask

  task automatic lane_reset(int lane, int at_cycle);
    wait_cycle(at_cycle);
    #(0.4 * period);
    if (lane < 0) begin
      tx_rst_n = 1'b0;
    end else begin
      rx_rst_n[lane] = 1'b0;
    end
    #(20.0 * period);
    if (lane < 0) begin
      tx_rst_n = 1'b1;
    end else begin
      rx_rst_n[lane] = 1'b1;
    end
  endtask

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period = period_ns;
    end
    void'($value$plusargs("test=%s", test_name));
    rx_rst_n[0] = 1'b0;
    rx_rst_n[1] = 1'b0;
    plan_test();
    clocks_ready = 1'b1;

    // every reset for 20 cycles of every clock
    wait_cycle(20);
    #(0.4 * period);
    tx_rst_n = 1'b1;
    rx_rst_n[0] = 1'b1;
    rx_rst_n[1] = 1'b1;
    wait_cycle(24);
    @(posedge core_clk);
    core_rst_n <= 1'b1;

    for (int frame = 0; frame <= last_frame; frame++) begin
      wait_cycle(frame_start(frame) + EVALUATE_LAG);
      @(negedge core_clk);
      evaluate(frame);
    end

    wait (sweep_done);

    // throughput over the frames after the lanes have locked
    if (test_name == "workload") begin
      int link_total = 0;
      int receive_total = 0;
      for (int frame = first_link + 2; frame <= last_frame; frame++) begin
        link_total += tx_words[frame];
        receive_total += writes_of(frame);
      end
      $display("FIGURE port_words_per_kcycle %0d", 1000 * ((link_total < receive_total) ? link_total : receive_total)
               / (FRAME_CYCLES * (last_frame - first_link - 1)));
    end
    $display("FIGURE cycles %0d", cycle);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    wait (clocks_ready);
    if (test_name == "lane_resets") begin
      lane_reset(1, frame_start(4) + 64 + 100);
      lane_reset(0, frame_start(9) + 64 + 105);
      lane_reset(-1, frame_start(14) + 150);
      lane_reset(1, frame_start(19) + 64 - 6);
      lane_reset(0, frame_start(24) + 64 + 103);
    end
    if (test_name == "alignment") begin
      wait_cycle(frame_start(15) + 64 + 150);
      lane_delay[1] = lane_delay[1] + 2;
      wait_cycle(frame_start(20) + 64 + 150);
      rx_hold[1] = 1'b1;
      lane_delay[1] = lane_delay[1] + 1;
      wait_cycle(frame_start(23) + 64 + 150);
      rx_hold[0] = 1'b1;
    end
  end

  // core resets of the scenarios, changed between clock edges
  initial begin
    wait (clocks_ready);
    foreach (core_reset_at[index]) begin
      wait_cycle(core_reset_at[index]);
      @(negedge core_clk);
      reset_cycle = core_reset_at[index];
      core_rst_n = 1'b0;
      wait_cycle(core_reset_at[index] + core_reset_length);
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
  end

  // status_busy from the enable's commit to the first link frame after it
  always @(negedge core_clk) begin
    foreach (busy_rise_at[entry]) begin
      if (cycle == busy_commit_at[entry] + 3 && status_busy !== 1'b1) begin
        fail("status_busy not set in the third cycle after cfg_commit");
      end
      if (cycle > busy_commit_at[entry] + 3 && cycle < busy_rise_at[entry] && status_busy !== 1'b0) begin
        fail($sformatf("status_busy set %0d cycles before the link frame start", busy_rise_at[entry] + 1 - cycle));
      end
      if (cycle == busy_rise_at[entry] && status_busy !== 1'b1) begin
        fail("status_busy not set one cycle before the link frame start");
      end
    end
  end

  // tx_clk held low between two of its edges, after which the lane monitor looks for the
  // next sync slot
  initial begin
    wait (clocks_ready);
    foreach (pause_at[index]) begin
      wait_cycle(pause_at[index]);
      #(0.9 * period);
      pause_frame = link_frame;
      pause_next = link_position + 1;
      pause_gap = -1;
      force tx_clk = 1'b0;
      #(pause_length * period);
      release tx_clk;
      link_found = 1'b0;
      link_resumed = 1'b1;
      pause_left = 24;
    end
  end

  // beats after the pause go on from the last one before it, with exactly one gap
  always @(posedge tx_clk) begin
    logic [63:0] beat;
    if (pause_left > 0) begin
      beat = {tx_data[1], tx_data[0]};
      if (pause_gap < 0 && beat !== formed_beat(pause_frame, pause_next)) begin
        for (int gap = 1; gap <= 40 && pause_gap < 0; gap++) begin
          if (beat === formed_beat(pause_frame, pause_next + gap)) begin
            pause_gap = gap;
          end
        end
      end
      if (beat !== formed_beat(pause_frame, pause_next + ((pause_gap < 0) ? 0 : pause_gap))) begin
        fail($sformatf("tx frame %0d: beat %h after the tx_clk pause is out of order", pause_frame, beat));
        pause_left = 1;
      end else if (pause_left == 1 && pause_gap < 0) begin
        fail($sformatf("tx frame %0d: no beat dropped in the tx_clk pause", pause_frame));
      end
      pause_next++;
      pause_left--;
    end
  end

  // watchdog
  initial begin
    wait (clocks_ready);
    #(1.0 * (frame_start(FRAMES) + 3 * FRAME_CYCLES) * period + 1000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
