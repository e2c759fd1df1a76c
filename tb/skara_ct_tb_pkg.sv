`timescale 1ns/1ps

package skara_ct_tb_pkg;

  // frame and link format
  localparam int FRAME_CYCLES   = 320;
  localparam int ELASTIC_DEPTH  = 32;
  localparam int DATA_SLOTS     = 64;
  localparam int MAX_CYCLES     = 20480;
  localparam int MAX_FRAMES     = 60;
  localparam int PEER_BASE      = 8;
  localparam int ON_TIME_SLACK  = 12;
  localparam int LATE_SLACK     = -3;
  localparam int FIFO_WORDS     = 16;

  // a beat chosen for cycle c enters the lane pins at the lane edge of cycle c + 1, so a lead of
  // n puts beat 0 at the pins n - 1 cycles before the release
  localparam int EARLY_LEAD     = 13;
  localparam int LATE_LEAD      = ELASTIC_DEPTH - 3;

  // beat 0 held for ELASTIC_DEPTH cycles or more before its release has run the buffer full
  localparam int FULL_LEAD      = ELASTIC_DEPTH + 1;
  localparam logic [31:0] SYNC_PATTERN   = 32'h1ACFFC1D;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C11DB7;

  // refused configuration
  localparam int MIN_LINK_DELAY = 16;
  localparam int MAX_LINK_DELAY = 319;
  localparam int ERROR_LATENCY  = 8;
  localparam int ERROR_DELAY    = 0;
  localparam int ERROR_MAP      = 1;

  typedef logic [239:0] map_t;
  typedef logic [95:0]  slots_t;

  typedef enum int {
    EXPECT_GOOD,
    EXPECT_BAD,
    EXPECT_BAD_EXACT,
    EXPECT_EITHER
  } expect_t;

  // word classes of a transmitted data slot
  localparam int SLOT_WORD      = 0;
  localparam int SLOT_IDLE      = 1;
  localparam int SLOT_UNCERTAIN = 2;

  typedef struct packed {
    map_t             channel_map;
    logic [9:0]       read_offset;
    logic [3:0]       enable;
    logic [3:0][9:0]  tx_offset;
    logic [3:0][9:0]  link_delay;
    logic [3:0][95:0] tx_slots;
    logic [3:0][95:0] rx_slots;
  } config_t;

  // run settings
  int unsigned seed        = 1;
  int          first_frame = 700;
  int          cycle       = 0;
  int          failures    = 0;
  real         period      = 1.0;

  // peer link models
  int     peer_delay [4];
  int     peer_lead [4][2];
  int     peer_number_base [4];
  int     peer_number_jump [4][MAX_FRAMES + PEER_BASE];
  slots_t peer_slots [4][MAX_FRAMES + PEER_BASE];
  logic [7:0]  peer_flags [4][MAX_FRAMES + PEER_BASE];
  logic [31:0] peer_crc_error [4][MAX_FRAMES + PEER_BASE];
  int     peer_flip [4][MAX_FRAMES + PEER_BASE];
  logic [1:0]  peer_sync_break [4][MAX_FRAMES + PEER_BASE];
  bit     peer_crc_known [4][MAX_FRAMES + PEER_BASE];
  logic [31:0] peer_crc_value [4][MAX_FRAMES + PEER_BASE];
  bit     peer_map_known [4][MAX_FRAMES + PEER_BASE];
  int     peer_slot_index [4][MAX_FRAMES + PEER_BASE][80];

  // ingest schedule and log
  logic [15:0] config_address [int];
  logic [31:0] config_data [int];
  bit          gap_config [int];
  bit          pulse_missing [MAX_FRAMES];
  bit          ingest_accepted [MAX_CYCLES];
  bit          ingest_valid_log [MAX_CYCLES];
  bit          ingest_config_log [MAX_CYCLES];
  logic [255:0] ingest_data_log [MAX_CYCLES];

  // configuration model, with each group's own view of the words on the pins
  localparam int GROUP_INGEST = 0;
  localparam int GROUP_READ   = 1;
  localparam int GROUP_TX     = 2;
  localparam int GROUP_RX     = 3;

  // a group takes a COMMIT whose word reached the pins at least COMMIT_LEAD cycles before its apply
  // cycle (the frame start for ingest, the next frame's start for the others), and a register write
  // WRITE_LEAD cycles before it
  localparam int COMMIT_LEAD [4] = '{1, 13, 8, 6};
  localparam int WRITE_LEAD [4]  = '{2, 14, 8, 6};

  int          word_cycle [$];
  logic [15:0] word_address [$];
  logic [31:0] word_data [$];
  config_t     view [4];
  int          view_next [4];
  int          view_commit [4];

  // a disabled port's framer starts at the first frame start no earlier than the COMMIT that
  // enables it, and runs on while either side of the port is enabled
  int          port_start [4];
  map_t       active_map;
  logic [3:0] active_top_enable;
  int         active_read_offset;
  bit         active_tx_enable [4];
  int         active_tx_offset [4];
  slots_t     active_tx_slots [4];
  bit         active_rx_enable [4];
  int         active_rx_delay [4];
  slots_t     active_rx_slots [4];
  bit         pending_ingest;
  bit         pending_read;
  bit         pending_tx [4];
  bit         pending_rx [4];

  // expected config_error, exact once the cycle passes its settle cycle
  logic [1:0] error_expect = 2'b00;
  int         error_settle [2] = '{0, 0};
  int         error_events [2] = '{0, 0};

  // core epochs
  bit core_in_reset   = 1'b1;
  int core_accept_from = MAX_CYCLES;
  int epoch           = 0;
  bit epoch_started   = 1'b0;
  int epoch_first     = 0;
  int core_reset_cycle = -1000;

  // frame records, indexed by shelf frame
  bit     frame_run [MAX_FRAMES];
  int     frame_epoch [MAX_FRAMES];
  int     frame_number [MAX_FRAMES];
  map_t   frame_map [MAX_FRAMES];
  logic [3:0] frame_enable [MAX_FRAMES];
  int     out_start [MAX_FRAMES];
  int     out_offset [MAX_FRAMES];
  int     out_current = -1;
  int     out_end;
  int     link_start [4][MAX_FRAMES];
  slots_t link_slots [4][MAX_FRAMES];
  int     link_number [4][MAX_FRAMES];
  bit     link_first [4][MAX_FRAMES];
  int     link_prev [4][MAX_FRAMES];
  int     tx_current [4];
  int     tx_end [4];
  int     tx_count [4];
  bit     tx_first [4];
  int     tx_last [4];
  int     rx_start [4][MAX_FRAMES];
  int     rx_delay [4][MAX_FRAMES];
  slots_t rx_slots [4][MAX_FRAMES];
  bit     rx_first [4][MAX_FRAMES];
  int     rx_current [4];
  int     rx_end [4];
  bit     rx_first_pending [4];

  // scenario overrides of the derived expectations
  int         out_override [5][MAX_FRAMES];
  logic [4:0] link_force_set [4][MAX_FRAMES];
  logic [4:0] link_force_clear [4][MAX_FRAMES];
  bit         link_loose [4][MAX_FRAMES];

  // expectations prepared for the checkers
  int           out_mode [5];
  int           link_class [4][64];
  logic [4:0]   link_flag_value [4][MAX_FRAMES];
  logic [4:0]   link_flag_care [4][MAX_FRAMES];

  // what the checkers saw, for the outcome checks of a scenario
  int           checked_mode [5][MAX_FRAMES];
  bit           link_seen [4][MAX_FRAMES];

  function automatic void fail(string text);
    failures++;
    if (failures <= 40) begin
      $display("BENCH FAIL %s", text);
    end
  endfunction

  function automatic void note(string text);
    $display("note: cycle %0d %s", cycle, text);
  endfunction

  // hashing of stimulus words
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [63:0] hash_part(int tag, int a, int b, int c, int part);
    logic [63:0] key;
    key = {tag[7:0], a[7:0], b[15:0], c[31:0]} ^ mix64(64'(seed));
    return mix64(key + 64'(part + 1) * 64'hD1B54A32D192ED03);
  endfunction

  function automatic logic [255:0] hash_word(int tag, int a, int b, int c);
    logic [255:0] word;
    for (int part = 0; part < 4; part++) begin
      word[64*part +: 64] = hash_part(tag, a, b, c, part);
    end
    if (word == '0) begin
      word[0] = 1'b1;
    end
    return word;
  endfunction

  function automatic logic [255:0] sample_word(int shelf, int position);
    return hash_word(1, 0, shelf, position);
  endfunction

  function automatic logic [255:0] junk_word(int at_cycle);
    return hash_word(4, 0, 0, at_cycle);
  endfunction

  function automatic bit random_bit(int tag, int at_cycle, int percent);
    return (hash_part(tag, 7, 0, at_cycle, 0) % 100) < 64'(percent);
  endfunction

  // crc-32, bit 63 of each beat first
  function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [63:0] beat);
    logic feedback;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      feedback = crc[31] ^ beat[bit_index];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC_POLYNOMIAL;
      end
    end
    return crc;
  endfunction

  // slot tables and channel maps
  function automatic slots_t default_slots();
    slots_t table_bits = '0;
    for (int slot = 1; slot < 80; slot++) begin
      if (slot % 5 != 0) begin
        table_bits[slot] = 1'b1;
      end
    end
    return table_bits;
  endfunction

  function automatic slots_t slot_range(int first, int last);
    slots_t table_bits = '0;
    for (int slot = first; slot <= last; slot++) begin
      table_bits[slot] = 1'b1;
    end
    return table_bits;
  endfunction

  function automatic slots_t usable_slots(slots_t table_bits);
    return table_bits & slot_range(1, 79);
  endfunction

  function automatic int data_slot(slots_t table_bits, int index);
    int count = 0;
    for (int slot = 1; slot < 80; slot++) begin
      if (table_bits[slot]) begin
        if (count == index) begin
          return slot;
        end
        count++;
      end
    end
    return -1;
  endfunction

  function automatic int slot_index(slots_t table_bits, int slot);
    int count = 0;
    if (slot < 1 || slot > 79 || !table_bits[slot]) begin
      return -1;
    end
    for (int earlier = 1; earlier < slot; earlier++) begin
      if (table_bits[earlier]) begin
        count++;
      end
    end
    return (count < DATA_SLOTS) ? count : -1;
  endfunction

  function automatic map_t default_map();
    map_t map_bits;
    for (int channel = 0; channel < 80; channel++) begin
      map_bits[3*channel +: 3] = (channel % 5 == 0) ? 3'd4 : 3'((channel % 5) - 1);
    end
    return map_bits;
  endfunction

  function automatic int map_code(map_t map_bits, int channel);
    return int'(map_bits[3*channel +: 3]);
  endfunction

  // shelf frame timing
  function automatic int shelf_start(int shelf);
    return first_frame + FRAME_CYCLES * shelf;
  endfunction

  function automatic int shelf_of(int at_cycle);
    int offset = at_cycle - first_frame;
    return (offset >= 0) ? offset / FRAME_CYCLES : -((FRAME_CYCLES - 1 - offset) / FRAME_CYCLES);
  endfunction

  // configuration registers
  function automatic void reset_config();
    config_t values;
    values.channel_map = default_map();
    values.read_offset = 10'd320;
    values.enable = 4'b0000;
    for (int port = 0; port < 4; port++) begin
      values.tx_offset[port] = 10'd16;
      values.link_delay[port] = 10'd64;
      values.tx_slots[port] = default_slots();
      values.rx_slots[port] = default_slots();
    end
    for (int group = 0; group < 4; group++) begin
      view[group] = values;
      view_next[group] = 0;
      view_commit[group] = -1;
    end
    word_cycle.delete();
    word_address.delete();
    word_data.delete();
    for (int port = 0; port < 4; port++) begin
      active_tx_enable[port] = 1'b0;
      active_tx_offset[port] = 16;
      active_tx_slots[port] = default_slots();
      active_rx_enable[port] = 1'b0;
      active_rx_delay[port] = 64;
      active_rx_slots[port] = default_slots();
      pending_tx[port] = 1'b0;
      pending_rx[port] = 1'b0;
      tx_current[port] = -1;
      rx_current[port] = -1;
      tx_count[port] = 0;
      tx_first[port] = 1'b0;
      tx_last[port] = -1;
      rx_first_pending[port] = 1'b0;
      port_start[port] = -1;
    end
    active_map = default_map();
    active_top_enable = 4'b0000;
    active_read_offset = 320;
    pending_ingest = 1'b0;
    pending_read = 1'b0;
    out_current = -1;
  endfunction

  function automatic bit map_legal(map_t map_bits);
    int count [8] = '{default: 0};
    for (int channel = 0; channel < 80; channel++) begin
      count[map_code(map_bits, channel)]++;
    end
    for (int destination = 0; destination < 5; destination++) begin
      if (count[destination] > 16) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void expect_error(int at_cycle, int bit_index, logic value);
    error_expect[bit_index] = value;
    error_settle[bit_index] = at_cycle + ERROR_LATENCY;
    if (value) begin
      error_events[bit_index]++;
    end
  endfunction

  function automatic void register_write(int at_cycle, logic [15:0] address, logic [31:0] data);
    if (address == 16'h0002) begin
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        if (data[bit_index]) begin
          expect_error(at_cycle, bit_index, 1'b0);
        end
      end
      return;
    end
    if (address[15:8] >= 8'd1 && address[15:8] <= 8'd4 && address[7:0] == 8'h02
        && (data[9:0] < 10'(MIN_LINK_DELAY) || data[9:0] > 10'(MAX_LINK_DELAY))) begin
      note($sformatf("link delay %0d of port %0d refused", data[9:0], int'(address[15:8]) - 1));
      expect_error(at_cycle, ERROR_DELAY, 1'b1);
      return;
    end
    word_cycle.push_back(at_cycle);
    word_address.push_back(address);
    word_data.push_back(data);
  endfunction

  function automatic void write_view(inout config_t values, input logic [15:0] address, input logic [31:0] data);
    int port;
    int word;
    if (address == 16'h0001) begin
      values.read_offset = data[9:0];
    end else if (address >= 16'h0010 && address <= 16'h0019) begin
      word = int'(address) - 16;
      values.channel_map[24*word +: 24] = data[23:0];
    end else if (address[15:8] >= 8'd1 && address[15:8] <= 8'd4) begin
      port = int'(address[15:8]) - 1;
      case (address[7:0])
        8'h00: values.enable[port] = data[0];
        8'h01: values.tx_offset[port] = data[9:0];
        8'h02: values.link_delay[port] = data[9:0];
        8'h10, 8'h11, 8'h12: begin
          word = int'(address[7:0]) - 16;
          values.tx_slots[port][32*word +: 32] = data;
        end
        8'h20, 8'h21, 8'h22: begin
          word = int'(address[7:0]) - 32;
          values.rx_slots[port][32*word +: 32] = data;
        end
        default: ;
      endcase
    end
  endfunction

  // the words that a group can take by this cycle, in the order of their cycles
  function automatic void update_view(int group, int at_cycle);
    int next;
    while (view_next[group] < word_cycle.size()) begin
      next = view_next[group];
      if (word_address[next] == 16'h0000) begin
        if (word_cycle[next] + COMMIT_LEAD[group] > at_cycle) begin
          return;
        end
        view_commit[group] = word_cycle[next];
        case (group)
          GROUP_INGEST: pending_ingest = 1'b1;
          GROUP_READ: pending_read = 1'b1;
          GROUP_TX: begin
            for (int port = 0; port < 4; port++) begin
              pending_tx[port] = 1'b1;
            end
          end
          default: begin
            for (int port = 0; port < 4; port++) begin
              pending_rx[port] = 1'b1;
            end
          end
        endcase
      end else begin
        if (word_cycle[next] + WRITE_LEAD[group] > at_cycle) begin
          return;
        end
        write_view(view[group], word_address[next], word_data[next]);
      end
      view_next[group]++;
    end
  endfunction

  // core reset events
  function automatic void model_core_reset_assert(int at_cycle);
    core_in_reset = 1'b1;
    epoch_started = 1'b0;
    core_reset_cycle = at_cycle;
    expect_error(at_cycle, ERROR_DELAY, 1'b0);
    expect_error(at_cycle, ERROR_MAP, 1'b0);
    if (at_cycle >= 0 && at_cycle < MAX_CYCLES) begin
      ingest_accepted[at_cycle] = 1'b0;
    end
    reset_config();
  endfunction

  function automatic void model_core_reset_release(int at_cycle);
    core_in_reset = 1'b0;
    core_accept_from = at_cycle + 2;
    epoch++;
  endfunction

  // ingest, called once per cycle by the stimulus
  function automatic void model_ingest(int at_cycle, bit valid, bit configuration, logic [255:0] data);
    bit accepted;
    accepted = !core_in_reset && at_cycle >= core_accept_from;
    ingest_accepted[at_cycle] = accepted;
    ingest_valid_log[at_cycle] = valid;
    ingest_config_log[at_cycle] = configuration;
    ingest_data_log[at_cycle] = data;
    if (accepted && valid && configuration) begin
      register_write(at_cycle, data[47:32], data[31:0]);
    end
  endfunction

  function automatic bit is_frame_start(int at_cycle, output int shelf);
    int offset = at_cycle - first_frame;
    shelf = shelf_of(at_cycle);
    return offset >= 0 && offset % FRAME_CYCLES == 0 && shelf < MAX_FRAMES;
  endfunction

  function automatic int frame_starting_at(int at_cycle);
    int shelf;
    if (is_frame_start(at_cycle, shelf) && frame_run[shelf] && frame_epoch[shelf] == epoch) begin
      return shelf;
    end
    return -1;
  endfunction

  // one core cycle of the configuration and frame model
  function automatic void model_step(int at_cycle);
    int shelf;
    int candidate;
    bit enable;

    for (int group = 0; group < 4; group++) begin
      update_view(group, at_cycle);
    end

    // frame pulse and frame start
    if (!core_in_reset && at_cycle >= core_accept_from && !epoch_started) begin
      if (is_frame_start(at_cycle + 1, shelf)) begin
        epoch_started = 1'b1;
        epoch_first = shelf;
      end
    end
    if (epoch_started && is_frame_start(at_cycle, shelf) && shelf >= epoch_first) begin
      if (pending_ingest) begin
        if (map_legal(view[GROUP_INGEST].channel_map)) begin
          active_map = view[GROUP_INGEST].channel_map;
        end else begin
          note($sformatf("channel map refused at the start of shelf frame %0d", shelf));
          expect_error(at_cycle, ERROR_MAP, 1'b1);
        end
        active_top_enable = view[GROUP_INGEST].enable;
        pending_ingest = 1'b0;
      end
      frame_run[shelf] = 1'b1;
      frame_epoch[shelf] = epoch;
      frame_number[shelf] = shelf - epoch_first;
      frame_map[shelf] = active_map;
      frame_enable[shelf] = active_top_enable;
    end

    // read group and output frames
    if (out_current >= 0 && at_cycle == out_end + 1) begin
      out_current = -1;
    end
    if (out_current < 0 && pending_read) begin
      active_read_offset = int'(view[GROUP_READ].read_offset);
      pending_read = 1'b0;
    end
    candidate = frame_starting_at(at_cycle - active_read_offset);
    if (candidate >= 0) begin
      if (out_current >= 0) begin
        note($sformatf("output frame of shelf %0d skipped", candidate));
      end else begin
        out_start[candidate] = at_cycle;
        out_offset[candidate] = active_read_offset;
        out_current = candidate;
        out_end = at_cycle + FRAME_CYCLES - 1;
      end
    end

    // transmit and receive groups of each port
    for (int port = 0; port < 4; port++) begin
      if (tx_current[port] >= 0 && at_cycle == tx_end[port] + 1) begin
        tx_current[port] = -1;
      end
      if (tx_current[port] < 0 && pending_tx[port]) begin
        enable = view[GROUP_TX].enable[port];
        if (enable && !active_tx_enable[port] && !active_rx_enable[port]) begin
          port_start[port] = shelf_start(shelf_of(view_commit[GROUP_TX] - 1) + 1);
        end
        if (enable && !active_tx_enable[port]) begin
          tx_count[port] = 0;
          tx_first[port] = 1'b1;
          tx_last[port] = -1;
        end
        active_tx_enable[port] = enable;
        active_tx_offset[port] = int'(view[GROUP_TX].tx_offset[port]);
        active_tx_slots[port] = usable_slots(view[GROUP_TX].tx_slots[port]);
        pending_tx[port] = 1'b0;
      end
      candidate = frame_starting_at(at_cycle - active_tx_offset[port]);
      if (candidate >= 0 && active_tx_enable[port] && at_cycle > port_start[port]) begin
        if (tx_current[port] >= 0) begin
          note($sformatf("link frame of shelf %0d skipped on port %0d", candidate, port));
        end else begin
          link_start[port][candidate] = at_cycle;
          link_slots[port][candidate] = active_tx_slots[port];
          link_number[port][candidate] = tx_count[port] % 65536;
          link_first[port][candidate] = tx_first[port];
          link_prev[port][candidate] = tx_last[port];
          tx_count[port]++;
          tx_first[port] = 1'b0;
          tx_last[port] = candidate;
          tx_current[port] = candidate;
          tx_end[port] = at_cycle + FRAME_CYCLES - 1;
        end
      end

      if (rx_current[port] >= 0 && at_cycle == rx_end[port] + 1) begin
        rx_current[port] = -1;
      end
      if (rx_current[port] < 0 && pending_rx[port]) begin
        enable = view[GROUP_RX].enable[port];
        if (enable && !active_rx_enable[port] && !active_tx_enable[port]) begin
          port_start[port] = shelf_start(shelf_of(view_commit[GROUP_RX] - 1) + 1);
        end
        if (enable && !active_rx_enable[port]) begin
          rx_first_pending[port] = 1'b1;
        end
        active_rx_enable[port] = enable;
        active_rx_delay[port] = int'(view[GROUP_RX].link_delay[port]);
        active_rx_slots[port] = usable_slots(view[GROUP_RX].rx_slots[port]);
        pending_rx[port] = 1'b0;
      end
      candidate = frame_starting_at(at_cycle - active_rx_delay[port]);
      if (candidate >= 0 && active_rx_enable[port]) begin
        if (rx_current[port] >= 0) begin
          note($sformatf("received frame of shelf %0d skipped on port %0d", candidate, port));
        end else begin
          rx_start[port][candidate] = at_cycle;
          rx_delay[port][candidate] = active_rx_delay[port];
          rx_slots[port][candidate] = active_rx_slots[port];
          rx_first[port][candidate] = rx_first_pending[port];
          rx_first_pending[port] = 1'b0;
          rx_current[port] = candidate;
          rx_end[port] = at_cycle + FRAME_CYCLES - 1;
        end
      end
    end
  endfunction

  // distributor model
  function automatic int destination_position(int shelf, int destination, int index);
    int time_sample = index / 16;
    int count = 0;
    for (int channel = 0; channel < 80; channel++) begin
      if (map_code(frame_map[shelf], channel) == destination) begin
        if (count == index % 16) begin
          return 80 * time_sample + channel;
        end
        count++;
      end
    end
    return -1;
  endfunction

  function automatic bit destination_dropped(int shelf, int destination);
    int count = 0;
    for (int channel = 0; channel < 80; channel++) begin
      if (map_code(frame_map[shelf], channel) == destination) begin
        count++;
      end
    end
    return count > 16;
  endfunction

  function automatic logic [255:0] ingest_word(int shelf, int position, output bit empty);
    int at_cycle = shelf_start(shelf) + position;
    empty = !ingest_valid_log[at_cycle] || ingest_config_log[at_cycle] || !ingest_accepted[at_cycle];
    return empty ? '0 : ingest_data_log[at_cycle];
  endfunction

  // peer link frames
  function automatic int peer_entry(int shelf);
    return shelf + PEER_BASE;
  endfunction

  function automatic bit peer_known(int shelf);
    return shelf >= -PEER_BASE && shelf < MAX_FRAMES;
  endfunction

  function automatic logic [255:0] peer_word(int port, int shelf, int index);
    logic [255:0] word;
    word = hash_word(2, port, shelf, index);
    if (peer_known(shelf) && peer_flip[port][peer_entry(shelf)] == index) begin
      word[100] = ~word[100];
    end
    return word;
  endfunction

  function automatic int peer_index_of_slot(int port, int shelf, int slot);
    int entry;
    if (!peer_known(shelf)) begin
      return slot_index(default_slots(), slot);
    end
    entry = peer_entry(shelf);
    if (!peer_map_known[port][entry]) begin
      for (int position = 0; position < 80; position++) begin
        peer_slot_index[port][entry][position] = slot_index(peer_slots[port][entry], position);
      end
      peer_map_known[port][entry] = 1'b1;
    end
    return peer_slot_index[port][entry][slot];
  endfunction

  // the crc covers the words before any corruption, so a flipped bit fails the check
  function automatic logic [31:0] peer_crc(int port, int shelf);
    logic [31:0] crc = 32'hFFFFFFFF;
    logic [255:0] word;
    int index;
    int entry = peer_entry(shelf);
    if (peer_known(shelf) && peer_crc_known[port][entry]) begin
      return peer_crc_value[port][entry];
    end
    for (int slot = 1; slot < 80; slot++) begin
      index = peer_index_of_slot(port, shelf, slot);
      if (index >= 0) begin
        word = hash_word(2, port, shelf, index);
        for (int beat = 0; beat < 4; beat++) begin
          crc = crc_beat(crc, word[64*beat +: 64]);
        end
      end
    end
    if (peer_known(shelf)) begin
      peer_crc_known[port][entry] = 1'b1;
      peer_crc_value[port][entry] = crc;
    end
    return crc;
  endfunction

  function automatic logic [15:0] peer_number(int port, int shelf);
    int number = peer_number_base[port] + shelf;
    for (int earlier = -PEER_BASE; earlier <= shelf && earlier < MAX_FRAMES; earlier++) begin
      number += peer_number_jump[port][peer_entry(earlier)];
    end
    return 16'(number);
  endfunction

  function automatic logic [63:0] peer_beat(int port, int shelf, int beat);
    int slot = beat / 4;
    int part = beat % 4;
    int index;
    logic [7:0] flags;
    logic [31:0] crc;
    if (slot == 0) begin
      case (part)
        0: begin
          if (!peer_known(shelf)) begin
            return {SYNC_PATTERN, SYNC_PATTERN};
          end
          return {peer_sync_break[port][peer_entry(shelf)][1] ? ~SYNC_PATTERN : SYNC_PATTERN,
                  peer_sync_break[port][peer_entry(shelf)][0] ? ~SYNC_PATTERN : SYNC_PATTERN};
        end
        1: begin
          flags = peer_known(shelf - 1) ? peer_flags[port][peer_entry(shelf - 1)] : 8'h10;
          return {24'h0, flags, 16'h0, peer_number(port, shelf)};
        end
        2: begin
          crc = peer_crc(port, shelf - 1);
          if (peer_known(shelf - 1)) begin
            crc = crc ^ peer_crc_error[port][peer_entry(shelf - 1)];
          end
          return {32'h0, crc};
        end
        default: return '0;
      endcase
    end
    index = peer_index_of_slot(port, shelf, slot);
    if (index < 0) begin
      return '0;
    end
    return hash_part(2, port, shelf, index, part) ^ ((peer_known(shelf) && peer_flip[port][peer_entry(shelf)] == index
                                                       && part == 1) ? 64'h1 << 36 : 64'h0);
  endfunction

  // expected output frame
  function automatic bit local_in_window(int shelf, int address, int position);
    int time_sample = address / 16;
    int channel_index = address % 16;
    int channel = position - 80 * time_sample;
    int read_cycle = out_offset[shelf] + 20 * channel_index + 5 * time_sample;
    return read_cycle >= 80 * time_sample + channel + 16 && read_cycle <= 624 + 80 * time_sample + channel;
  endfunction

  function automatic bit port_in_window(int port, int shelf, int address);
    int time_sample = address / 16;
    int channel_index = address % 16;
    int slot = data_slot(rx_slots[port][shelf], address);
    int delay = rx_delay[port][shelf];
    int read_cycle = out_offset[shelf] + 20 * channel_index + 5 * time_sample + port + 1;
    if (slot < 0) begin
      return 1'b0;
    end
    return read_cycle >= delay + 4 * slot + 20 && read_cycle <= 624 + delay + 4 * slot
           && out_offset[shelf] >= delay + 24;
  endfunction

  function automatic logic [255:0] expected_output_word(int shelf, int source, int address);
    bit empty;
    int position;
    if (source > 0) begin
      return peer_word(source - 1, shelf, address);
    end
    position = destination_position(shelf, 4, address);
    return (position < 0) ? '0 : ingest_word(shelf, position, empty);
  endfunction

  function automatic logic [255:0] expected_link_word(int port, int shelf, int index);
    bit empty;
    int position = destination_position(shelf, port, index);
    return (position < 0) ? '0 : ingest_word(shelf, position, empty);
  endfunction

  // modes of an output frame, complete once its last word has been read
  function automatic void prepare_output(int shelf);
    bit bad;
    bit outside;
    bit empty;
    int position;
    int port;
    int entry;
    int lead;
    bit lead_early;
    bit lead_late;
    bit lead_full;

    // local source
    bad = destination_dropped(shelf, 4);
    outside = 1'b0;
    for (int address = 0; address < 64; address++) begin
      position = destination_position(shelf, 4, address);
      if (position < 0) begin
        bad = 1'b1;
      end else begin
        void'(ingest_word(shelf, position, empty));
        bad |= empty;
        outside |= !local_in_window(shelf, address, position);
      end
    end
    out_mode[0] = outside ? EXPECT_EITHER : (bad ? EXPECT_BAD_EXACT : EXPECT_GOOD);
    if (outside) begin
      note($sformatf("local words of shelf %0d lie outside the read window", shelf));
    end

    // peer sources
    for (int source = 1; source < 5; source++) begin
      port = source - 1;
      entry = peer_entry(shelf);
      outside = 1'b0;
      if (!frame_enable[shelf][port] || rx_start[port][shelf] < 0) begin
        out_mode[source] = EXPECT_BAD;
      end else begin
        for (int address = 0; address < 64; address++) begin
          outside |= !port_in_window(port, shelf, address);
        end
        if (outside) begin
          note($sformatf("port %0d words of shelf %0d lie outside the read window", port, shelf));
        end
        lead_early = 1'b0;
        lead_late = 1'b0;
        lead_full = 1'b0;
        for (int lane = 0; lane < 2; lane++) begin
          lead = rx_delay[port][shelf] - peer_delay[port] + peer_lead[port][lane];
          lead_early |= lead < EARLY_LEAD;
          lead_late |= lead > LATE_LEAD;
          lead_full |= lead >= FULL_LEAD;
        end
        if (lead_full) begin
          out_mode[source] = EXPECT_BAD;
        end else if (outside || lead_early || lead_late
            || usable_slots(peer_slots[port][entry]) != rx_slots[port][shelf]
            || shelf + 1 >= MAX_FRAMES || rx_start[port][shelf + 1] < 0 || !frame_run[shelf + 1]) begin
          out_mode[source] = EXPECT_EITHER;
        end else if (peer_number(port, shelf) != peer_number(port, shelf - 1) + 16'd1
                     || peer_flags[port][entry] != 8'h00 || peer_crc_error[port][entry] != 32'h0
                     || peer_flip[port][entry] >= 0) begin
          out_mode[source] = EXPECT_BAD_EXACT;
        end else begin
          out_mode[source] = EXPECT_GOOD;
        end
      end
    end

    // a relaxed expectation never clears the flag of a disabled port
    for (int source = 0; source < 5; source++) begin
      if (out_override[source][shelf] >= 0
          && !(out_override[source][shelf] == EXPECT_EITHER && out_mode[source] == EXPECT_BAD)) begin
        out_mode[source] = out_override[source][shelf];
      end
    end
  endfunction

  // expected link frame of a port
  function automatic bit fifo_may_overflow(int port, int shelf);
    int arrival_first [128];
    int arrival_last [128];
    int departure_last [128];
    int count = 0;
    int own_first = 0;
    int position;
    int slot;
    int held;
    for (int frame = shelf - 1; frame <= shelf; frame++) begin
      if (frame == shelf) begin
        own_first = count;
      end
      if (frame >= 0 && frame_run[frame] && frame_epoch[frame] == frame_epoch[shelf] && frame_enable[frame][port]) begin
        for (int index = 0; index < 64; index++) begin
          position = destination_position(frame, port, index);
          if (position >= 0) begin
            arrival_first[count] = shelf_start(frame) + position + 1;
            arrival_last[count] = shelf_start(frame) + position + 6;
            if (link_start[port][frame] < 0) begin
              departure_last[count] = MAX_CYCLES;
            end else begin
              slot = data_slot(link_slots[port][frame], index);
              departure_last[count] = (slot < 0) ? arrival_last[count] + 2 : link_start[port][frame] + 4 * slot + 4;
              if (departure_last[count] < arrival_last[count]) begin
                departure_last[count] = arrival_last[count] + 2;
              end
            end
            count++;
          end
        end
      end
    end
    for (int word = own_first; word < count; word++) begin
      held = 0;
      for (int other = 0; other < count; other++) begin
        if (arrival_first[other] <= arrival_last[word] && departure_last[other] >= arrival_first[word]) begin
          held++;
        end
      end
      if (held > FIFO_WORDS) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // words of a link frame that was not sent wait in the FIFO until the next link frame starts and
  // drops them as late, and those beyond the FIFO's 16 are dropped as overflows
  function automatic int unsent_words(int port, int shelf);
    int count = 0;
    if (shelf < 1 || !frame_run[shelf - 1] || frame_epoch[shelf - 1] != frame_epoch[shelf]
        || !frame_enable[shelf - 1][port] || link_start[port][shelf - 1] >= 0) begin
      return 0;
    end
    for (int index = 0; index < 64; index++) begin
      if (destination_position(shelf - 1, port, index) >= 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // an overflow among words that arrive before their link frame starts may be reported in that
  // frame's own sync slot, since it is the next one sent
  function automatic bit overflow_before_sync(int port, int shelf);
    int position = destination_position(shelf, port, 0);
    return position >= 0 && shelf_start(shelf) + position + 1 <= link_start[port][shelf] + 1
           && fifo_may_overflow(port, shelf);
  endfunction

  function automatic void prepare_link(int port, int shelf);
    logic [4:0] value = '0;
    logic [4:0] care = 5'b11111;
    bit empty;
    bit overflow;
    int position;
    int slot;
    int slack;
    int offset = link_start[port][shelf] - shelf_start(shelf);

    overflow = fifo_may_overflow(port, shelf);
    if (destination_dropped(shelf, port)) begin
      value[0] = 1'b1;
    end
    for (int index = 0; index < 64; index++) begin
      position = destination_position(shelf, port, index);
      slot = data_slot(link_slots[port][shelf], index);
      if (position >= 0) begin
        void'(ingest_word(shelf, position, empty));
        if (empty) begin
          value[0] = 1'b1;
        end
      end
      if (position < 0 || !frame_enable[shelf][port]) begin
        link_class[port][index] = SLOT_IDLE;
        value[2] = 1'b1;
      end else if (slot < 0) begin
        link_class[port][index] = SLOT_IDLE;
        care[1] = 1'b0;
        care[2] = 1'b0;
      end else begin
        slack = offset + 4 * slot - position;
        if (slack >= ON_TIME_SLACK) begin
          link_class[port][index] = overflow ? SLOT_UNCERTAIN : SLOT_WORD;
        end else if (slack <= LATE_SLACK) begin
          link_class[port][index] = SLOT_IDLE;
          value[1] = 1'b1;
          value[2] = 1'b1;
        end else if (slack <= 0) begin
          link_class[port][index] = SLOT_IDLE;
          value[2] = 1'b1;
          care[1] = 1'b0;
        end else begin
          link_class[port][index] = SLOT_UNCERTAIN;
          care[1] = 1'b0;
          care[2] = 1'b0;
        end
      end
    end
    // a word dropped at a full FIFO may come from an empty position, and then sets no incomplete flag
    if (overflow) begin
      care[3:1] = 3'b000;
      care[0] = !value[0];
    end
    if (link_loose[port][shelf]) begin
      care[3:1] = 3'b000;
      for (int index = 0; index < 64; index++) begin
        if (link_class[port][index] == SLOT_WORD) begin
          link_class[port][index] = SLOT_UNCERTAIN;
        end
      end
    end
    value = (value | link_force_set[port][shelf]) & ~link_force_clear[port][shelf];
    care = care | link_force_set[port][shelf] | link_force_clear[port][shelf];
    link_flag_value[port][shelf] = value;
    link_flag_care[port][shelf] = care;
  endfunction

  // initial state of the model
  function automatic void model_init();
    for (int shelf = 0; shelf < MAX_FRAMES; shelf++) begin
      frame_run[shelf] = 1'b0;
      frame_epoch[shelf] = -1;
      out_start[shelf] = -1;
      out_offset[shelf] = 0;
      for (int source = 0; source < 5; source++) begin
        out_override[source][shelf] = -1;
        checked_mode[source][shelf] = -1;
      end
      for (int port = 0; port < 4; port++) begin
        link_start[port][shelf] = -1;
        link_prev[port][shelf] = -1;
        link_first[port][shelf] = 1'b0;
        link_force_set[port][shelf] = '0;
        link_force_clear[port][shelf] = '0;
        link_loose[port][shelf] = 1'b0;
        link_seen[port][shelf] = 1'b0;
        rx_start[port][shelf] = -1;
        rx_first[port][shelf] = 1'b0;
      end
    end
    for (int port = 0; port < 4; port++) begin
      peer_delay[port] = 64;
      peer_lead[port][0] = 20;
      peer_lead[port][1] = 20;
      peer_number_base[port] = 100 * (port + 1);
      for (int entry = 0; entry < MAX_FRAMES + PEER_BASE; entry++) begin
        peer_number_jump[port][entry] = 0;
        peer_slots[port][entry] = default_slots();
        peer_flags[port][entry] = 8'h00;
        peer_crc_error[port][entry] = 32'h0;
        peer_flip[port][entry] = -1;
        peer_sync_break[port][entry] = 2'b00;
        peer_crc_known[port][entry] = 1'b0;
        peer_map_known[port][entry] = 1'b0;
      end
    end
    for (int shelf = 0; shelf < MAX_FRAMES; shelf++) begin
      pulse_missing[shelf] = 1'b0;
    end
    for (int at_cycle = 0; at_cycle < MAX_CYCLES; at_cycle++) begin
      ingest_accepted[at_cycle] = 1'b0;
      ingest_valid_log[at_cycle] = 1'b0;
      ingest_config_log[at_cycle] = 1'b0;
      ingest_data_log[at_cycle] = '0;
    end
    reset_config();
  endfunction

endpackage
