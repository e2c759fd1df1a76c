`timescale 1ns/1ps

module skara_ct_tb;

  import skara_ct_tb_pkg::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic tx_clk [4];
  logic rx_clk [4][2];
  logic core_rst_n = 1'b0;
  logic tx_rst_n [4];
  logic rx_rst_n [4][2];
  real  tx_phase [4];
  real  rx_phase [4][2];
  bit   clocks_ready = 1'b0;

  // block pins
  logic         frame_pulse;
  logic         ingest_valid;
  logic         ingest_config;
  logic [255:0] ingest_data;
  logic         weight_in_valid;
  logic [511:0] weight_in_data;
  logic         beam_valid;
  logic         beam_sof;
  logic         beam_eof;
  logic [4:0]   beam_error;
  logic [255:0] beam_data;
  logic [1:0]   config_error;
  logic         weight_out_valid;
  logic [511:0] weight_out_data;
  logic [31:0]  tx_data [4][2];
  logic [31:0]  rx_data [4][2];
  logic [19:0]  scan_out;

  string test_name = "workload";
  int    end_cycle = 6000;
  int    cursor = 0;

  skara_ct dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .frame_pulse      (frame_pulse),
    .ingest_valid     (ingest_valid),
    .ingest_config    (ingest_config),
    .ingest_data      (ingest_data),
    .weight_in_valid  (weight_in_valid),
    .weight_in_data   (weight_in_data),
    .beam_valid       (beam_valid),
    .beam_sof         (beam_sof),
    .beam_eof         (beam_eof),
    .beam_error       (beam_error),
    .beam_data        (beam_data),
    .config_error     (config_error),
    .weight_out_valid (weight_out_valid),
    .weight_out_data  (weight_out_data),
    .p0_tx_clk        (tx_clk[0]),
    .p0_tx_rst_n      (tx_rst_n[0]),
    .p0_tx0_data      (tx_data[0][0]),
    .p0_tx1_data      (tx_data[0][1]),
    .p0_rx0_clk       (rx_clk[0][0]),
    .p0_rx0_rst_n     (rx_rst_n[0][0]),
    .p0_rx0_data      (rx_data[0][0]),
    .p0_rx1_clk       (rx_clk[0][1]),
    .p0_rx1_rst_n     (rx_rst_n[0][1]),
    .p0_rx1_data      (rx_data[0][1]),
    .p1_tx_clk        (tx_clk[1]),
    .p1_tx_rst_n      (tx_rst_n[1]),
    .p1_tx0_data      (tx_data[1][0]),
    .p1_tx1_data      (tx_data[1][1]),
    .p1_rx0_clk       (rx_clk[1][0]),
    .p1_rx0_rst_n     (rx_rst_n[1][0]),
    .p1_rx0_data      (rx_data[1][0]),
    .p1_rx1_clk       (rx_clk[1][1]),
    .p1_rx1_rst_n     (rx_rst_n[1][1]),
    .p1_rx1_data      (rx_data[1][1]),
    .p2_tx_clk        (tx_clk[2]),
    .p2_tx_rst_n      (tx_rst_n[2]),
    .p2_tx0_data      (tx_data[2][0]),
    .p2_tx1_data      (tx_data[2][1]),
    .p2_rx0_clk       (rx_clk[2][0]),
    .p2_rx0_rst_n     (rx_rst_n[2][0]),
    .p2_rx0_data      (rx_data[2][0]),
    .p2_rx1_clk       (rx_clk[2][1]),
    .p2_rx1_rst_n     (rx_rst_n[2][1]),
    .p2_rx1_data      (rx_data[2][1]),
    .p3_tx_clk        (tx_clk[3]),
    .p3_tx_rst_n      (tx_rst_n[3]),
    .p3_tx0_data      (tx_data[3][0]),
    .p3_tx1_data      (tx_data[3][1]),
    .p3_rx0_clk       (rx_clk[3][0]),
    .p3_rx0_rst_n     (rx_rst_n[3][0]),
    .p3_rx0_data      (rx_data[3][0]),
    .p3_rx1_clk       (rx_clk[3][1]),
    .p3_rx1_rst_n     (rx_rst_n[3][1]),
    .p3_rx1_data      (rx_data[3][1]),
    .scan_clk         (scan_clk),
    .scan_mode        (1'b0),
    .scan_enable      (1'b0),
    .scan_in          (20'h0),
    .scan_out         (scan_out)
  );

  // stimulus, peers and checkers
  ct_tb_ingest u_ingest (
    .core_clk      (core_clk),
    .frame_pulse   (frame_pulse),
    .ingest_valid  (ingest_valid),
    .ingest_config (ingest_config),
    .ingest_data   (ingest_data)
  );

  ct_tb_weight u_weight (
    .core_clk         (core_clk),
    .weight_in_valid  (weight_in_valid),
    .weight_in_data   (weight_in_data),
    .weight_out_valid (weight_out_valid),
    .weight_out_data  (weight_out_data)
  );

  ct_tb_scoreboard u_scoreboard (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .beam_valid (beam_valid),
    .beam_sof   (beam_sof),
    .beam_eof   (beam_eof),
    .beam_error (beam_error),
    .beam_data  (beam_data)
  );

  for (genvar port = 0; port < 4; port++) begin : g_port
    ct_tb_peer #(
      .PORT (port)
    ) u_peer (
      .rx0_clk  (rx_clk[port][0]),
      .rx1_clk  (rx_clk[port][1]),
      .rx0_data (rx_data[port][0]),
      .rx1_data (rx_data[port][1])
    );

    ct_tb_link_monitor #(
      .PORT (port)
    ) u_monitor (
      .tx_clk     (tx_clk[port]),
      .tx0_data   (tx_data[port][0]),
      .tx1_data   (tx_data[port][1]),
      .tx_rst_n   (tx_rst_n[port]),
      .core_rst_n (core_rst_n)
    );

    // lane clocks at the core frequency, each with its own fixed phase behind core_clk
    initial begin
      tx_clk[port] = 1'b0;
      wait (clocks_ready);
      #(tx_phase[port] * period);
      forever begin
        #(period / 2.0);
        tx_clk[port] = 1'b1;
        #(period / 2.0);
        tx_clk[port] = 1'b0;
      end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      initial begin
        rx_clk[port][lane] = 1'b0;
        wait (clocks_ready);
        #(rx_phase[port][lane] * period);
        forever begin
          #(period / 2.0);
          rx_clk[port][lane] = 1'b1;
          #(period / 2.0);
          rx_clk[port][lane] = 1'b0;
        end
      end
    end
  end

  // refused configuration flags, checked once each change has settled and reported once per change
  int error_reported [2] = '{-1, -1};

  always @(posedge core_clk) begin
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      if (cycle > error_settle[bit_index] && config_error[bit_index] !== error_expect[bit_index]
          && error_reported[bit_index] != error_settle[bit_index]) begin
        fail($sformatf("config_error[%0d] is %b in cycle %0d, expected %b from cycle %0d", bit_index,
                       config_error[bit_index], cycle - 1, error_expect[bit_index], error_settle[bit_index]));
        error_reported[bit_index] = error_settle[bit_index];
      end
    end
  end

  // the cycle count steps just before each core edge, so every process at that edge sees it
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
    forever begin
      #(5.0 * period);
      scan_clk = ~scan_clk;
    end
  end

  // scheduling helpers
  function automatic void put(logic [15:0] address, logic [31:0] data);
    config_address[cursor] = address;
    config_data[cursor] = data;
    cursor++;
  endfunction

  function automatic void put_port(int port, int register, logic [31:0] data);
    put(16'(256 * (port + 1) + register), data);
  endfunction

  function automatic void put_map(map_t map_bits);
    for (int word = 0; word < 10; word++) begin
      put(16'(16 + word), {8'h0, map_bits[24*word +: 24]});
    end
  endfunction

  function automatic void put_tx_slots(int port, slots_t slots);
    for (int word = 0; word < 3; word++) begin
      put_port(port, 16 + word, slots[32*word +: 32]);
    end
  endfunction

  function automatic void put_rx_slots(int port, slots_t slots);
    for (int word = 0; word < 3; word++) begin
      put_port(port, 32 + word, slots[32*word +: 32]);
    end
  endfunction

  function automatic void put_commit();
    put(16'h0000, 32'h0);
  endfunction

  function automatic void at_frame(int shelf, int position);
    cursor = shelf_start(shelf) + position;
  endfunction

  function automatic void gap(int shelf, int position, bit configuration);
    gap_config[shelf_start(shelf) + position] = configuration;
  endfunction

  function automatic void enable_ports(logic [3:0] mask);
    for (int port = 0; port < 4; port++) begin
      put_port(port, 0, {31'h0, mask[port]});
    end
  endfunction

  // a lane locks again on the second sync pattern after its reset, so the frame of the first
  // pattern is flagged, the next one may be, and every later frame is exact; a pattern that meets
  // the reset synchronizer may be missed, which moves the lock one frame later
  function automatic void relax_port(int port, int lane, int assert_cycle, int release_cycle);
    int entry [MAX_FRAMES];
    int first = MAX_FRAMES;
    int either_last;
    for (int shelf = MAX_FRAMES - 1; shelf >= 0; shelf--) begin
      entry[shelf] = shelf_start(shelf) + peer_delay[port] - peer_lead[port][lane];
      if (entry[shelf] >= release_cycle - 2) begin
        first = shelf;
      end
    end
    either_last = (first < MAX_FRAMES && entry[first] >= release_cycle + 6) ? first + 1 : first + 2;
    for (int shelf = 0; shelf < MAX_FRAMES; shelf++) begin
      if (shelf_start(shelf) + peer_delay[port] >= assert_cycle - 340 && shelf <= either_last
          && out_override[port + 1][shelf] != EXPECT_BAD) begin
        out_override[port + 1][shelf] = EXPECT_EITHER;
      end
      if (entry[shelf] >= assert_cycle + 2 && shelf <= first) begin
        out_override[port + 1][shelf] = EXPECT_BAD;
      end
    end
  endfunction

  function automatic map_t map_from(int destinations [80]);
    map_t map_bits;
    for (int channel = 0; channel < 80; channel++) begin
      map_bits[3*channel +: 3] = 3'(destinations[channel]);
    end
    return map_bits;
  endfunction

  // timing helpers
  task automatic wait_cycle(int at_cycle);
    while (cycle < at_cycle) begin
      @(posedge core_clk);
    end
  endtask

  task automatic core_reset(int at_cycle, int length, real fraction);
    wait_cycle(at_cycle);
    #(fraction * period);
    core_rst_n = 1'b0;
    model_core_reset_assert(cycle);
    #(length * period);
    core_rst_n = 1'b1;
    model_core_reset_release(cycle);
  endtask

  task automatic lane_reset(int port, int lane, int at_cycle, int length, real fraction);
    int assert_cycle;
    wait_cycle(at_cycle);
    #(fraction * period);
    assert_cycle = cycle;
    if (lane < 0) begin
      tx_rst_n[port] = 1'b0;
    end else begin
      rx_rst_n[port][lane] = 1'b0;
      relax_port(port, lane, assert_cycle, assert_cycle + length);
    end
    #(length * period);
    if (lane < 0) begin
      tx_rst_n[port] = 1'b1;
    end else begin
      rx_rst_n[port][lane] = 1'b1;
    end
  endtask

  task automatic all_resets(int at_cycle, int length, real fraction);
    wait_cycle(at_cycle);
    #(fraction * period);
    core_rst_n = 1'b0;
    model_core_reset_assert(cycle);
    for (int port = 0; port < 4; port++) begin
      tx_rst_n[port] = 1'b0;
      rx_rst_n[port][0] = 1'b0;
      rx_rst_n[port][1] = 1'b0;
      relax_port(port, 0, cycle, cycle + length);
      relax_port(port, 1, cycle, cycle + length);
    end
    #(length * period);
    core_rst_n = 1'b1;
    for (int port = 0; port < 4; port++) begin
      tx_rst_n[port] = 1'b1;
      rx_rst_n[port][0] = 1'b1;
      rx_rst_n[port][1] = 1'b1;
    end
    model_core_reset_release(cycle);
  endtask

  // power-up: every reset low from the start, the lanes released first, the core within cycle 20
  task automatic power_up();
    model_core_reset_assert(0);
    wait_cycle(17);
    for (int port = 0; port < 4; port++) begin
      #(0.07 * period);
      tx_rst_n[port] = 1'b1;
      #(0.07 * period);
      rx_rst_n[port][0] = 1'b1;
      #(0.07 * period);
      rx_rst_n[port][1] = 1'b1;
    end
    wait_cycle(20);
    #(0.3 * period);
    core_rst_n = 1'b1;
    model_core_reset_release(cycle);
  endtask

  // test scenarios
  function automatic void setup_workload();
    cursor = 22;
    enable_ports(4'b1111);
    put_commit();
    end_cycle = shelf_start(13) + 320 + 330;
  endfunction

  function automatic void setup_config_midframe();
    cursor = 22;
    enable_ports(4'b1111);
    put_commit();

    // a packet in mid-frame with writes to unused addresses, and later writes before the boundaries
    // that the boundaries must take
    at_frame(3, 100);
    put(16'h0001, 32'd340);
    put_port(1, 1, 32'd24);
    put(16'h0500, 32'hFFFFFFFF);
    put(16'h001A, 32'h00FFFFFF);
    put(16'h0103, 32'h1);
    put_commit();
    at_frame(3, 200);
    put(16'h0001, 32'd330);
    put_port(1, 1, 32'd20);

    // empty positions
    gap(5, 5, 1'b0);
    gap(5, 7, 1'b0);

    // a packet across a frame boundary that stays in the shadow registers until a later commit
    at_frame(6, 316);
    put_tx_slots(2, default_slots());
    put_rx_slots(2, default_slots());
    put_port(2, 2, 32'd64);
    for (int port = 0; port < 4; port++) begin
      put_port(port, 1, 32'd40);
    end
    put(16'h0001, 32'd300);

    // a configuration flag without a valid word is no write
    gap(8, 42, 1'b1);
    gap(8, 43, 1'b1);
    at_frame(9, 201);
    for (int port = 0; port < 4; port++) begin
      put_port(port, 1, (port == 1) ? 32'd20 : 32'd16);
    end
    put(16'h0001, 32'd330);
    put_commit();
    end_cycle = shelf_start(11) + 330 + 330;
  endfunction

  function automatic void setup_tx_late();
    int destinations [80];
    int names [4] = '{4, 1, 2, 3};
    int next = 0;
    slots_t late_slots;
    int slot = 0;
    int position;
    int required;

    // port 0 takes every fourth channel up to 56 and channel 79, and the rest are dealt out in turn
    for (int channel = 0; channel < 80; channel++) begin
      if ((channel % 4 == 0 && channel <= 56) || channel == 79) begin
        destinations[channel] = 0;
      end else begin
        destinations[channel] = names[next % 4];
        next++;
      end
    end

    // slots as early as the arrivals allow, which puts word 63 ahead of its channel
    late_slots = '0;
    for (int index = 0; index < 64; index++) begin
      position = 80 * (index / 16) + ((index % 16 == 15) ? 79 : 4 * (index % 16));
      required = (position + ON_TIME_SLACK + 1 - 16 + 3) / 4;
      slot = (index == 63 || required <= slot) ? slot + 1 : required;
      late_slots[slot] = 1'b1;
    end

    cursor = 22;
    put_map(map_from(destinations));
    put_port(0, 1, 32'd16);
    put_port(1, 1, 32'd38);
    put_port(2, 1, 32'd40);
    put_port(3, 1, 32'd20);
    enable_ports(4'b1111);
    put_commit();

    // one link frame with a late word on port 0
    at_frame(2, 150);
    put_tx_slots(0, late_slots);
    put_commit();

    // one link frame that overruns the word FIFO on port 1
    at_frame(3, 150);
    put_tx_slots(0, default_slots());
    put_tx_slots(1, slot_range(16, 79));
    put_commit();
    link_force_set[1][4] = 5'b01100;
    link_force_clear[1][4] = 5'b00010;
    at_frame(4, 150);
    put_tx_slots(1, default_slots());
    put_commit();

    // port 2 disabled after its frame start, so the words of that frame wait in its FIFO,
    // and enabled again for a link frame of the same parity
    at_frame(6, 8);
    put_port(2, 0, 32'h0);
    put_commit();
    at_frame(7, 150);
    put_port(2, 0, 32'h1);
    put_commit();
    end_cycle = shelf_start(12) + 320 + 330;
  endfunction

  function automatic void setup_tx_offset();
    int destinations [80];
    cursor = 22;
    enable_ports(4'b1111);
    put_commit();

    // a block map: port 3 takes channels 64 to 79 at the smallest offset that serves them
    for (int channel = 0; channel < 80; channel++) begin
      destinations[channel] = (channel >= 64) ? 3 : ((channel % 4 == 0) ? 4 : (channel % 4) - 1);
    end
    at_frame(3, 200);
    put_map(map_from(destinations));
    put_port(3, 1, 32'd72);
    put_commit();

    // TX offsets of 8, 327, 328 and 639 after a core reset, with so few channels on each port that
    // its FIFO never fills. At T = 8 the first four words of port 3 in each time sample arrive exactly
    // 12 cycles ahead of their slots. Ports 0 to 2 receive words of a later frame while a link frame
    // is still being sent.
    for (int channel = 0; channel < 80; channel++) begin
      destinations[channel] = 5;
      if (channel % 4 == 0 && channel <= 60) begin
        destinations[channel] = 3;
      end
    end
    destinations[1] = 0;
    destinations[77] = 0;
    destinations[2] = 1;
    destinations[78] = 1;
    destinations[3] = 2;
    for (int channel = 5; channel <= 25; channel++) begin
      if (channel % 4 != 0) begin
        destinations[channel] = 4;
      end
    end
    cursor = shelf_start(12) + 20 + 20 + 2;
    put_map(map_from(destinations));
    put_port(0, 1, 32'd327);
    put_port(1, 1, 32'd328);
    put_port(2, 1, 32'd639);
    put_port(3, 1, 32'd8);
    enable_ports(4'b1111);
    put_commit();
    end_cycle = shelf_start(18) + 320 + 330;
  endfunction

  function automatic void setup_local_window();
    int destinations [80];
    for (int channel = 0; channel < 80; channel++) begin
      destinations[channel] = (channel < 16) ? 4 : (channel - 16) % 4;
    end
    for (int port = 0; port < 4; port++) begin
      peer_delay[port] = 16;
      for (int entry = 0; entry < MAX_FRAMES + PEER_BASE; entry++) begin
        peer_slots[port][entry] = slot_range(1, 64);
      end
    end
    cursor = 22;
    put_map(map_from(destinations));
    put(16'h0001, 32'd241);
    for (int port = 0; port < 4; port++) begin
      put_port(port, 1, 32'd28);
      put_port(port, 2, 32'd16);
      put_rx_slots(port, slot_range(1, 64));
    end
    enable_ports(4'b1111);
    put_commit();

    // read offsets up to the other end of the window, one for each phase of the five-source rotation
    at_frame(3, 100);
    put(16'h0001, 32'd262);
    put_commit();
    at_frame(5, 100);
    put(16'h0001, 32'd283);
    put_commit();
    at_frame(7, 100);
    put(16'h0001, 32'd300);
    put_commit();
    at_frame(9, 100);
    put(16'h0001, 32'd339);
    put_commit();

    // port 3 enabled again from the first cycle after a core reset that ends 16 cycles before a
    // frame pulse. Its lane 1 runs 29 cycles ahead, so beat 0 of that frame's sync slot comes at
    // the first lane edge after the partition's reset is sampled high and the frame is refused.
    peer_lead[3][1] = LATE_LEAD;
    cursor = shelf_start(15) - 14;
    put_port(3, 0, 32'h1);
    put_commit();
    put_port(3, 2, 32'd16);
    put_rx_slots(3, slot_range(1, 64));
    put_commit();
    out_override[4][15] = EXPECT_BAD;
    end_cycle = shelf_start(15) + 320 + 330;
  endfunction

  function automatic void setup_elastic_skew();
    int delays [4] = '{16, 40, 64, 72};
    int early = EARLY_LEAD;
    int late = LATE_LEAD;
    peer_lead[0][0] = early;
    peer_lead[0][1] = late;
    peer_lead[1][0] = late;
    peer_lead[1][1] = early;
    peer_lead[2][0] = early;
    peer_lead[2][1] = FULL_LEAD;
    peer_lead[3][0] = late;
    peer_lead[3][1] = late;
    cursor = 22;
    for (int port = 0; port < 4; port++) begin
      peer_delay[port] = delays[port];
      put_port(port, 2, 32'(delays[port]));
    end
    enable_ports(4'b1111);
    put_commit();
    end_cycle = shelf_start(10) + 320 + 330;
  endfunction

  function automatic void setup_port_enable();
    // the first cycle after core reset writes a register of a disabled port
    cursor = 22;
    put_port(1, 1, 32'd24);
    enable_ports(4'b1011);
    put_commit();

    // the peers start their links together with the ports, so the sync slot ahead of each first frame
    // carries flag bit 4
    for (int port = 0; port < 4; port++) begin
      if (port != 2) begin
        peer_flags[port][peer_entry(-1)] = 8'h10;
      end
      if (port != 3) begin
        peer_flags[port][peer_entry(6)] = 8'h10;
      end
    end

    // port 3 disabled in traffic
    at_frame(4, 150);
    put_port(3, 0, 32'h0);
    put_commit();

    // after a core reset in mid-frame, again a write to a disabled port first
    cursor = shelf_start(6) + 100 + 20 + 2;
    put_port(2, 1, 32'd28);
    put_port(2, 2, 32'(peer_delay[2]));
    enable_ports(4'b0111);

    // a map with 17 local channels, refused at the first frame start
    put(16'h0010, {8'h0, 3'd4, 21'(default_map())});
    put_commit();
    end_cycle = shelf_start(12) + 320 + 330;
  endfunction

  function automatic void setup_crc_frame();
    cursor = 22;
    put(16'h0001, 32'd399);
    for (int port = 0; port < 4; port++) begin
      peer_delay[port] = 60;
      put_port(port, 2, 32'd60);
    end
    enable_ports(4'b1111);
    put_commit();
    peer_crc_error[0][peer_entry(5)] = 32'h00000001;
    peer_flags[1][peer_entry(6)] = 8'h04;
    peer_flip[2][peer_entry(7)] = 10;
    peer_flags[3][peer_entry(5)] = 8'h02;
    peer_crc_error[3][peer_entry(8)] = 32'h80000000;
    end_cycle = shelf_start(10) + 399 + 330;
  endfunction

  function automatic void setup_resets();
    cursor = 22;
    enable_ports(4'b1111);
    put_commit();
    cursor = shelf_start(3) + 150 + 40 + 2;
    enable_ports(4'b1111);
    put_commit();
    cursor = shelf_start(12) + 77 + 16 + 2;
    enable_ports(4'b1111);
    put_commit();
    cursor = shelf_start(19) + 250 + 16 + 2;
    enable_ports(4'b1111);
    put_commit();
    end_cycle = shelf_start(23) + 320 + 330;
  endfunction

  function automatic void setup_frame_step();
    int delays [4] = '{210, 260, 300, 319};
    int destinations [80];
    peer_number_base[0] = 1000;
    peer_number_base[1] = 65531;
    peer_number_base[2] = 7;
    peer_number_jump[2][peer_entry(6)] = -3;
    peer_number_base[3] = 300;
    peer_number_jump[3][peer_entry(5)] = 4;
    peer_number_jump[3][peer_entry(9)] = 1;
    peer_lead[1][0] = 16;
    peer_lead[1][1] = 24;

    // link delays and a read offset past 256 and 512, port 3 at the largest legal delay, and a TX offset
    // so long that the FIFO overflows
    for (int port = 0; port < 4; port++) begin
      peer_delay[port] = delays[port];
    end

    // a missing frame pulse changes nothing, since the frame count goes on
    pulse_missing[5] = 1'b1;

    // one sync pattern missed on one lane keeps the lock
    peer_sync_break[0][peer_entry(7)] = 2'b10;
    for (int shelf = 6; shelf <= 8; shelf++) begin
      out_override[1][shelf] = EXPECT_EITHER;
    end

    // two in a row unlock the lane, which locks again on the next two
    peer_sync_break[1][peer_entry(9)] = 2'b01;
    peer_sync_break[1][peer_entry(10)] = 2'b01;
    for (int shelf = 8; shelf <= 13; shelf++) begin
      out_override[2][shelf] = EXPECT_EITHER;
    end
    // port 3 keeps two channels per time sample, so that an odd TX offset of more than a frame fits
    // its FIFO, and each link frame takes its parity from the count after the wrap
    for (int channel = 0; channel < 80; channel++) begin
      destinations[channel] = (channel % 5 == 0) ? 4 : (channel % 5) - 1;
      if (channel % 5 == 4 && channel >= 10) begin
        destinations[channel] = 5;
      end
    end
    cursor = 22;
    put_map(map_from(destinations));
    put(16'h0001, 32'd600);
    for (int port = 0; port < 4; port++) begin
      put_port(port, 2, 32'(delays[port]));
    end
    put_port(2, 1, 32'd300);
    put_port(3, 1, 32'd325);
    enable_ports(4'b1111);
    put_commit();

    // link delays outside 16 to 319 are refused, so every port runs on with its delay. The packet sits
    // on discarded channels because port 2 overflows its FIFO, which may drop the mark of an empty word.
    at_frame(3, 94);
    put_port(0, 2, 32'd320);
    at_frame(3, 99);
    put_port(1, 2, 32'd1023);
    at_frame(3, 104);
    put_port(2, 2, 32'd15);
    at_frame(3, 109);
    put_port(3, 2, 32'd320);
    at_frame(3, 114);
    put_commit();
    at_frame(5, 200);
    put(16'h0002, 32'h1);
    at_frame(6, 150);
    put_port(3, 2, 32'd640);
    put_commit();
    end_cycle = shelf_start(15) + 600 + 330;
  endfunction

  function automatic void setup_reconfig();
    int destinations [80];
    map_t refused;
    slots_t moved;
    for (int channel = 0; channel < 80; channel++) begin
      destinations[channel] = (channel % 5 == 4) ? 4 : channel % 5;
    end
    moved = default_slots();
    moved[75] = 1'b1;
    moved[79] = 1'b0;
    cursor = 22;
    put_map(map_from(destinations));
    put(16'h0001, 32'd400);
    enable_ports(4'b1111);
    put_commit();

    // an empty local position while the read offset is above one frame
    gap(2, 84, 1'b0);

    at_frame(3, 150);
    put_tx_slots(0, moved);
    put_commit();
    at_frame(4, 150);
    put_port(1, 1, 32'd48);
    put_commit();
    at_frame(5, 150);
    put(16'h0001, 32'd350);
    put_commit();
    at_frame(6, 150);
    put_rx_slots(1, moved);
    put_commit();
    for (int shelf = 7; shelf < MAX_FRAMES; shelf++) begin
      peer_slots[1][peer_entry(shelf)] = moved;
    end
    at_frame(7, 150);
    put_port(3, 0, 32'h0);
    put_commit();
    gap(8, 9, 1'b0);

    // a map that gives port 0 a 17th channel is refused, flagged, and refused again at the next commit
    destinations[4] = 0;
    at_frame(8, 150);
    put_map(map_from(destinations));
    put_commit();
    at_frame(9, 200);
    put(16'h0002, 32'h2);
    at_frame(10, 150);
    put_commit();

    // five port 0 channels in the first seven of one map word give port 0 a count of 19, refused
    for (int channel = 0; channel < 8; channel++) begin
      destinations[channel] = (channel < 5) ? 0 : channel - 4;
    end
    refused = map_from(destinations);
    at_frame(11, 150);
    put(16'h0002, 32'h2);
    put(16'h0010, {8'h0, refused[23:0]});
    put_commit();

    // 15 local channels, so that local addresses no longer step with the write queue entries
    for (int channel = 0; channel < 80; channel++) begin
      destinations[channel] = (channel % 5 == 4) ? 4 : channel % 5;
    end
    destinations[79] = 5;
    at_frame(12, 150);
    put_map(map_from(destinations));
    put_commit();
    end_cycle = shelf_start(13) + 350 + 330;
  endfunction

  function automatic void setup_lane_reset_disabled();
    cursor = 22;
    enable_ports(4'b1101);
    put_commit();
    at_frame(2, 150);
    put_port(2, 0, 32'h0);
    put_commit();
    at_frame(5, 150);
    put_port(1, 0, 32'h1);
    put_commit();
    at_frame(6, 150);
    put_port(2, 0, 32'h1);
    put_commit();
    end_cycle = shelf_start(11) + 320 + 330;
  endfunction

  // configuration words around the first frame pulse after a core reset. Each epoch sends one kind
  // of word in the pulse cycle F0 - 1 and another in F0, and every other kind well before the pulse.
  localparam int KIND_COMMIT    = 0;
  localparam int KIND_READ      = 1;
  localparam int KIND_CLEAR     = 2;
  localparam int KIND_MAP       = 3;
  localparam int KIND_ENABLE    = 4;
  localparam int KIND_OFFSET    = 5;
  localparam int KIND_DELAY     = 6;
  localparam int KIND_REFUSED   = 7;
  localparam int KIND_TX_SLOTS  = 8;
  localparam int KIND_RX_SLOTS  = 9;
  localparam int KINDS          = 10;
  localparam int EPOCHS         = 10;
  localparam int FIRST_EPOCH    = 15;
  localparam int NEW_READ       = 340;
  localparam int NEW_OFFSET     = 48;
  localparam int NEW_DELAY      = 48;

  int pulse_kind [EPOCHS] = '{KIND_COMMIT, KIND_READ, KIND_MAP, KIND_ENABLE, KIND_OFFSET, KIND_TX_SLOTS,
                              KIND_DELAY, KIND_REFUSED, KIND_RX_SLOTS, KIND_CLEAR};
  int start_kind [EPOCHS] = '{KIND_READ, KIND_COMMIT, KIND_ENABLE, KIND_MAP, KIND_TX_SLOTS, KIND_OFFSET,
                              KIND_REFUSED, KIND_RX_SLOTS, KIND_CLEAR, KIND_DELAY};

  function automatic int epoch_shelf(int epoch);
    return FIRST_EPOCH + 4 * epoch;
  endfunction

  // channels 0 and 1 swap destinations, and slot 5 carries data in place of slot 4
  function automatic logic [31:0] new_map_word();
    map_t map_bits = default_map();
    map_bits[2:0] = 3'd0;
    map_bits[5:3] = 3'd4;
    return {8'h0, map_bits[23:0]};
  endfunction

  function automatic slots_t moved_slots();
    slots_t table_bits = default_slots();
    table_bits[4] = 1'b0;
    table_bits[5] = 1'b1;
    return table_bits;
  endfunction

  function automatic map_t new_map();
    map_t map_bits = default_map();
    map_bits[23:0] = new_map_word();
    return map_bits;
  endfunction

  function automatic void put_kind(int kind);
    slots_t moved = moved_slots();
    case (kind)
      KIND_COMMIT: put_commit();
      KIND_READ: put(16'h0001, 32'(NEW_READ));
      KIND_CLEAR: put(16'h0002, 32'h1);
      KIND_MAP: put(16'h0010, new_map_word());
      KIND_ENABLE: put_port(3, 0, 32'h1);
      KIND_OFFSET: put_port(0, 1, 32'(NEW_OFFSET));
      KIND_DELAY: put_port(2, 2, 32'(NEW_DELAY));
      KIND_REFUSED: put_port(0, 2, 32'd15);
      KIND_TX_SLOTS: put_port(1, 16, moved[31:0]);
      default: put_port(3, 32, moved[31:0]);
    endcase
  endfunction

  function automatic void setup_config_before_pulse();
    int shelf;
    int pulse;
    bit late [KINDS];
    peer_delay[2] = NEW_DELAY;
    setup_port_enable();
    for (int entry = peer_entry(FIRST_EPOCH); entry < MAX_FRAMES + PEER_BASE; entry++) begin
      peer_slots[3][entry] = moved_slots();
    end

    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      shelf = epoch_shelf(epoch);
      pulse = shelf_start(shelf) - 1;
      for (int kind = 0; kind < KINDS; kind++) begin
        late[kind] = kind == pulse_kind[epoch] || kind == start_kind[epoch];
      end

      // config_error bit 0 set, cleared, and set again where a clear comes at the pulse
      cursor = pulse - 70;
      put_kind(KIND_REFUSED);
      cursor = pulse - 55;
      put_kind(KIND_CLEAR);
      if (late[KIND_CLEAR]) begin
        cursor = pulse - 40;
        put_port(1, 2, 32'd1023);
      end

      // every other kind well before the pulse, and a commit unless one comes at the pulse
      cursor = pulse - 35;
      enable_ports({!late[KIND_ENABLE], 3'b111});
      for (int kind = KIND_READ; kind < KINDS; kind++) begin
        if (!late[kind] && kind != KIND_CLEAR && kind != KIND_REFUSED && kind != KIND_ENABLE) begin
          put_kind(kind);
        end
      end
      if (!late[KIND_COMMIT]) begin
        put_commit();
      end

      cursor = pulse;
      put_kind(pulse_kind[epoch]);
      put_kind(start_kind[epoch]);
      if (start_kind[epoch] != KIND_COMMIT) begin
        put_commit();
      end
    end
    end_cycle = shelf_start(epoch_shelf(EPOCHS - 1) + 3) + 40;
  endfunction

  task automatic run_config_before_pulse();
    core_reset(shelf_start(6) + 100, 20, 0.4);
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      core_reset(shelf_start(epoch_shelf(epoch) - 1) + 25, 20, 0.3 + 0.05 * epoch);
    end
  endtask

  function automatic void outcome(bit condition, string text);
    if (!condition) begin
      fail($sformatf("outcome: %s", text));
    end
  endfunction

  // what frames 0 and 1 of each epoch run under
  function automatic void check_config_before_pulse();
    int shelf;
    int start;
    int map_frame;
    logic [3:0] enable_first;
    bit port_late;
    string where;
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      shelf = epoch_shelf(epoch);
      start = shelf_start(shelf);
      where = $sformatf("epoch %0d (F0 = %0d, kinds %0d at F0 - 1 and %0d at F0)", epoch, start, pulse_kind[epoch],
                        start_kind[epoch]);
      map_frame = (start_kind[epoch] == KIND_COMMIT || pulse_kind[epoch] == KIND_MAP
                   || start_kind[epoch] == KIND_MAP) ? 1 : 0;
      enable_first = (start_kind[epoch] == KIND_COMMIT) ? 4'b0000
                     : (pulse_kind[epoch] == KIND_ENABLE || start_kind[epoch] == KIND_ENABLE) ? 4'b0111 : 4'b1111;
      port_late = pulse_kind[epoch] == KIND_ENABLE || start_kind[epoch] == KIND_ENABLE;
      outcome(frame_run[shelf] && frame_number[shelf] == 0, $sformatf("%s: frame 0 runs", where));
      outcome(frame_map[shelf] == (map_frame == 0 ? new_map() : default_map()),
              $sformatf("%s: map of frame 0", where));
      outcome(frame_map[shelf + 1] == new_map(), $sformatf("%s: map of frame 1", where));
      outcome(frame_enable[shelf] == enable_first, $sformatf("%s: enables of frame 0 are %b", where,
                                                             frame_enable[shelf]));
      outcome(frame_enable[shelf + 1] == 4'b1111, $sformatf("%s: enables of frame 1", where));
      for (int frame = 0; frame < 2; frame++) begin
        outcome(out_start[shelf + frame] == shelf_start(shelf + frame) + NEW_READ,
                $sformatf("%s: output frame %0d starts at %0d", where, frame, out_start[shelf + frame]));
        outcome(link_start[0][shelf + frame] < 0 || link_start[0][shelf + frame] == shelf_start(shelf + frame) + NEW_OFFSET,
                $sformatf("%s: link frame %0d of port 0 starts at %0d", where, frame, link_start[0][shelf + frame]));
        outcome(link_start[1][shelf + frame] < 0 || link_slots[1][shelf + frame] == usable_slots(moved_slots()),
                $sformatf("%s: slot table of link frame %0d of port 1", where, frame));
        outcome(rx_start[2][shelf + frame] == shelf_start(shelf + frame) + NEW_DELAY,
                $sformatf("%s: received frame %0d of port 2 released at %0d", where, frame, rx_start[2][shelf + frame]));
        outcome(rx_slots[3][shelf + frame] == usable_slots(moved_slots()),
                $sformatf("%s: slot table of received frame %0d of port 3", where, frame));
        for (int source = 0; source < 5; source++) begin
          outcome(checked_mode[source][shelf + frame] >= 0 && checked_mode[source][shelf + frame] != EXPECT_EITHER,
                  $sformatf("%s: output frame %0d source %0d checked exactly (mode %0d)", where, frame, source,
                            checked_mode[source][shelf + frame]));
        end
      end
      for (int port = 0; port < 4; port++) begin
        outcome(link_seen[port][shelf] == !(port == 3 && port_late),
                $sformatf("%s: link frame 0 of port %0d seen whole: %b", where, port, link_seen[port][shelf]));
        outcome(link_seen[port][shelf + 1], $sformatf("%s: link frame 1 of port %0d seen whole", where, port));
      end
      outcome(checked_mode[3][shelf + 1] == EXPECT_GOOD && checked_mode[4][shelf + 1] == EXPECT_GOOD,
              $sformatf("%s: ports 2 and 3 good in output frame 1", where));
    end
  endfunction

  // commits and writes in the last cycle that each group takes before its next frame, and in the
  // first cycle that it does not
  function automatic slots_t other_slots();
    slots_t table_bits = default_slots();
    table_bits[4] = 1'b0;
    table_bits[10] = 1'b1;
    return table_bits;
  endfunction

  function automatic logic [31:0] swapped_map_word(int word);
    map_t map_bits = default_map();
    logic [23:0] value = map_bits[24*word +: 24];
    return {8'h0, value[23:6], value[2:0], value[5:3]};
  endfunction

  function automatic map_t swapped_map(int words);
    map_t map_bits = default_map();
    for (int word = 0; word < words; word++) begin
      map_bits[24*word +: 24] = swapped_map_word(word)[23:0];
    end
    return map_bits;
  endfunction

  function automatic void setup_commit_cutoff();
    slots_t moved = moved_slots();
    slots_t other = other_slots();
    setup_config_midframe();

    // TX offsets one apart on ports 0 and 1, and link delays one apart on ports 0 and 1
    at_frame(12, 100);
    put_port(0, 1, 32'd24);
    put_port(1, 1, 32'd23);
    put_port(2, 1, 32'd32);
    put_port(3, 1, 32'd34);
    put_port(0, 2, 32'd65);
    put_commit();

    // the marks after the last frame at D = 64 are read 321 cycles after its release, so that
    // frame is not aligned
    out_override[1][12] = EXPECT_BAD;

    // TX group: one commit in port 0's last cycle (F + T + 312) and port 1's first late cycle
    at_frame(13, 100);
    put_port(0, 16, moved[31:0]);
    put_port(1, 16, moved[31:0]);
    at_frame(13, 24 + 312);
    put_commit();

    // RX group: one commit in port 0's last cycle (F + D + 314) and port 1's first late cycle
    at_frame(14, 100);
    put_port(0, 32, moved[31:0]);
    put_port(1, 32, moved[31:0]);
    at_frame(14, 65 + 314);
    put_commit();
    for (int shelf = 15; shelf < MAX_FRAMES; shelf++) begin
      peer_slots[0][peer_entry(shelf)] = moved;
      if (shelf >= 16) begin
        peer_slots[1][peer_entry(shelf)] = moved;
      end
    end

    // writes to port 2 in the last TX cycle and the first late one, then in the RX cycles
    at_frame(15, 100);
    put_commit();
    at_frame(15, 32 + 312);
    put_port(2, 16, moved[31:0]);
    put_port(2, 16, other[31:0]);
    at_frame(16, 100);
    put_commit();
    at_frame(16, 64 + 314);
    put_port(2, 32, moved[31:0]);
    put_port(2, 32, other[31:0]);
    for (int shelf = 17; shelf < MAX_FRAMES; shelf++) begin
      peer_slots[2][peer_entry(shelf)] = (shelf < 19) ? moved : other;
    end

    // read group: a commit in the last cycle (F + R + 307), one in the first late cycle, then writes
    at_frame(17, 100);
    put(16'h0001, 32'd345);
    at_frame(17, 330 + 307);
    put_commit();
    at_frame(19, 100);
    put(16'h0001, 32'd360);
    at_frame(19, 345 + 308);
    put_commit();
    at_frame(22, 100);
    put_commit();
    at_frame(21, 360 + 306);
    put(16'h0001, 32'd375);
    put(16'h0001, 32'd390);

    // ingest group: a commit in F - 1, one in F, then writes in F - 2 and F - 1
    at_frame(24, 100);
    put(16'h0010, swapped_map_word(0));
    at_frame(25, -1);
    put_commit();
    at_frame(26, 100);
    put(16'h0011, swapped_map_word(1));
    at_frame(27, 0);
    put_commit();
    at_frame(28, 100);
    put_commit();
    at_frame(29, -2);
    put(16'h0012, swapped_map_word(2));
    put(16'h0013, swapped_map_word(3));
    at_frame(30, 100);
    put_commit();
    setup_idle_commit();
  endfunction

  function automatic void check_commit_cutoff();
    int read_offset [13] = '{330, 345, 345, 345, 360, 375, 375, 390, 390, 390, 390, 390, 390};
    int map_words [8] = '{0, 1, 1, 1, 2, 3, 3, 4};
    slots_t moved = usable_slots(moved_slots());
    slots_t other = usable_slots(other_slots());
    slots_t usual = usable_slots(default_slots());
    outcome(link_slots[0][13] == usual && link_slots[0][14] == moved, "TX port 0 takes the commit at F + T + 312");
    outcome(link_slots[1][14] == usual && link_slots[1][15] == moved, "TX port 1 leaves the commit at F + T + 313");
    outcome(rx_slots[0][14] == usual && rx_slots[0][15] == moved, "RX port 0 takes the commit at F + D + 314");
    outcome(rx_slots[1][15] == usual && rx_slots[1][16] == moved, "RX port 1 leaves the commit at F + D + 315");
    outcome(link_slots[2][15] == usual && link_slots[2][16] == moved && link_slots[2][17] == other,
            "TX port 2 takes the write at F + T + 312 and leaves the one at F + T + 313");
    outcome(rx_slots[2][16] == usual && rx_slots[2][17] == moved && rx_slots[2][18] == moved
            && rx_slots[2][19] == other, "RX port 2 takes the write at F + D + 314 and leaves the one at F + D + 315");
    for (int shelf = 17; shelf < 30; shelf++) begin
      outcome(out_offset[shelf] == read_offset[shelf - 17], $sformatf("output frame of shelf %0d runs at R = %0d",
                                                                     shelf, out_offset[shelf]));
    end
    for (int shelf = 24; shelf < 32; shelf++) begin
      outcome(frame_map[shelf] == swapped_map(map_words[shelf - 24]), $sformatf("map of shelf %0d", shelf));
    end
    for (int shelf = 13; shelf < 31; shelf++) begin
      for (int source = 0; source < 5; source++) begin
        outcome(checked_mode[source][shelf] >= 0 && checked_mode[source][shelf] != EXPECT_EITHER,
                $sformatf("output frame of shelf %0d source %0d checked exactly (mode %0d)", shelf, source,
                          checked_mode[source][shelf]));
      end
      for (int port = 0; port < 4; port++) begin
        outcome(link_seen[port][shelf], $sformatf("link frame of shelf %0d of port %0d seen whole", shelf, port));
      end
    end
    check_idle_commit();
  endfunction

  // commits to idle groups after core resets, one per group and epoch, in the last cycle that
  // frame 0 takes, the first and last cycles that lose it, or the first that leaves it at the old
  // value; the read case steps with the epoch and the TX and RX cases rotate over the ports
  localparam int IDLE_NEW        = 0;
  localparam int IDLE_LOST_FIRST = 1;
  localparam int IDLE_LOST_LAST  = 2;
  localparam int IDLE_OLD        = 3;
  localparam int IDLE_EPOCHS     = 4;
  localparam int IDLE_FIRST      = 34;
  localparam int IDLE_TX_COMMIT  = 20;
  localparam int IDLE_RX_COMMIT  = 58;
  localparam int IDLE_TX_STEP    = 10;
  localparam int IDLE_RX_STEP    = 4;
  localparam int IDLE_READ_OLD   = 390;
  localparam int IDLE_READ_NEW   = 340;

  int idle_tx_old [IDLE_EPOCHS][4];
  int idle_tx_new [IDLE_EPOCHS][4];
  int idle_rx_old [IDLE_EPOCHS][4];
  int idle_rx_new [IDLE_EPOCHS][4];
  int idle_read_commit [IDLE_EPOCHS];

  function automatic int idle_shelf(int epoch);
    return IDLE_FIRST + 5 * epoch;
  endfunction

  function automatic int idle_tx_case(int epoch, int port);
    return (port + epoch) % 4;
  endfunction

  function automatic int idle_rx_case(int epoch, int port);
    return (epoch + 7 - port) % 4;
  endfunction

  // the new start lies lead or lead - 1 cycles after the commit, or the old start does
  function automatic void idle_values(int kind, int commit, int lead, int step, output int old_value,
                                      output int new_value);
    case (kind)
      IDLE_NEW: begin
        new_value = commit + lead;
        old_value = new_value + step;
      end
      IDLE_LOST_FIRST: begin
        new_value = commit + lead - 1;
        old_value = new_value + step;
      end
      IDLE_LOST_LAST: begin
        old_value = commit + lead;
        new_value = old_value - step;
      end
      default: begin
        old_value = commit + lead - 1;
        new_value = old_value - step;
      end
    endcase
  endfunction

  function automatic void setup_idle_commit();
    int shelf;
    int start;
    int lead = COMMIT_LEAD[GROUP_READ];
    int read_commit [4] = '{IDLE_READ_NEW - lead, IDLE_READ_NEW - lead + 1, IDLE_READ_OLD - lead,
                            IDLE_READ_OLD - lead + 1};
    for (int shelf_index = IDLE_FIRST - 1; shelf_index < MAX_FRAMES; shelf_index++) begin
      for (int port = 0; port < 4; port++) begin
        peer_slots[port][peer_entry(shelf_index)] = default_slots();
      end
    end
    for (int epoch = 0; epoch < IDLE_EPOCHS; epoch++) begin
      shelf = idle_shelf(epoch);
      start = shelf_start(shelf);
      idle_read_commit[epoch] = read_commit[epoch];
      for (int port = 0; port < 4; port++) begin
        idle_values(idle_tx_case(epoch, port), IDLE_TX_COMMIT, COMMIT_LEAD[GROUP_TX], IDLE_TX_STEP,
                    idle_tx_old[epoch][port], idle_tx_new[epoch][port]);
        idle_values(idle_rx_case(epoch, port), IDLE_RX_COMMIT, COMMIT_LEAD[GROUP_RX], IDLE_RX_STEP,
                    idle_rx_old[epoch][port], idle_rx_new[epoch][port]);

        // the last frame at the old D runs on into no successor, so it is flagged
        if (idle_rx_case(epoch, port) == IDLE_OLD) begin
          out_override[port + 1][shelf] = EXPECT_BAD;
        end
      end

      // old values and enables before the pulse, and the new offsets waiting in the shadow
      cursor = shelf_start(shelf - 1) + 150;
      enable_ports(4'b1111);
      put(16'h0001, 32'(IDLE_READ_OLD));
      for (int port = 0; port < 4; port++) begin
        put_port(port, 1, 32'(idle_tx_old[epoch][port]));
        put_port(port, 2, 32'(idle_rx_old[epoch][port]));
      end
      put_commit();
      for (int port = 0; port < 4; port++) begin
        put_port(port, 1, 32'(idle_tx_new[epoch][port]));
      end

      // one commit for each group, with the new values of the next group written after it
      cursor = start + IDLE_TX_COMMIT;
      put_commit();
      cursor = start + 30;
      for (int port = 0; port < 4; port++) begin
        put_port(port, 2, 32'(idle_rx_new[epoch][port]));
      end
      cursor = start + IDLE_RX_COMMIT;
      put_commit();
      cursor = start + 60;
      put(16'h0001, 32'(IDLE_READ_NEW));
      cursor = start + idle_read_commit[epoch];
      put_commit();
    end
    end_cycle = shelf_start(idle_shelf(IDLE_EPOCHS - 1) + 4) + 20;
  endfunction

  task automatic run_idle_commit();
    for (int epoch = 0; epoch < IDLE_EPOCHS; epoch++) begin
      core_reset(shelf_start(idle_shelf(epoch) - 1) + 100, 20, 0.35 + 0.1 * epoch);
    end
  endtask

  // frames 0 to 2 of a group whose frame 0 has the new value, is lost, or has the old value,
  // where a frame at the old value makes the next one start inside it
  function automatic void idle_starts(int kind, int shelf, int old_value, int new_value, output int starts [3]);
    for (int frame = 0; frame < 3; frame++) begin
      starts[frame] = shelf_start(shelf + frame) + new_value;
    end
    if (kind == IDLE_LOST_FIRST || kind == IDLE_LOST_LAST) begin
      starts[0] = -1;
    end else if (kind == IDLE_OLD) begin
      starts[0] = shelf_start(shelf) + old_value;
      starts[1] = -1;
    end
  endfunction

  function automatic void check_idle_commit();
    int shelf;
    int starts [3];
    int kind;
    string where;
    for (int epoch = 0; epoch < IDLE_EPOCHS; epoch++) begin
      shelf = idle_shelf(epoch);
      where = $sformatf("idle epoch %0d (F0 = %0d)", epoch, shelf_start(shelf));
      idle_starts(epoch, shelf, IDLE_READ_OLD, IDLE_READ_NEW, starts);
      for (int frame = 0; frame < 3; frame++) begin
        outcome(out_start[shelf + frame] == starts[frame],
                $sformatf("%s: read commit at F0 + %0d, output frame %0d starts at %0d, expected %0d", where,
                          idle_read_commit[epoch], frame, out_start[shelf + frame], starts[frame]));
        for (int source = 0; source < 5; source++) begin
          if (starts[frame] >= 0) begin
            outcome(checked_mode[source][shelf + frame] >= 0 && checked_mode[source][shelf + frame] != EXPECT_EITHER,
                    $sformatf("%s: output frame %0d source %0d checked exactly (mode %0d)", where, frame, source,
                              checked_mode[source][shelf + frame]));
          end
        end
      end
      for (int port = 0; port < 4; port++) begin
        kind = idle_tx_case(epoch, port);
        idle_starts(kind, shelf, idle_tx_old[epoch][port], idle_tx_new[epoch][port], starts);
        for (int frame = 0; frame < 3; frame++) begin
          outcome(link_start[port][shelf + frame] == starts[frame],
                  $sformatf("%s: TX case %0d of port %0d (T %0d to %0d), link frame %0d starts at %0d, expected %0d",
                            where, kind, port, idle_tx_old[epoch][port], idle_tx_new[epoch][port], frame,
                            link_start[port][shelf + frame], starts[frame]));
          outcome(link_seen[port][shelf + frame] == (starts[frame] >= 0),
                  $sformatf("%s: link frame %0d of port %0d seen whole: %b", where, frame, port,
                            link_seen[port][shelf + frame]));
        end
        kind = idle_rx_case(epoch, port);
        idle_starts(kind, shelf, idle_rx_old[epoch][port], idle_rx_new[epoch][port], starts);
        for (int frame = 0; frame < 3; frame++) begin
          outcome(rx_start[port][shelf + frame] == starts[frame],
                  $sformatf("%s: RX case %0d of port %0d (D %0d to %0d), frame %0d released at %0d, expected %0d",
                            where, kind, port, idle_rx_old[epoch][port], idle_rx_new[epoch][port], frame,
                            rx_start[port][shelf + frame], starts[frame]));
          if (out_start[shelf + frame] >= 0) begin
            outcome(checked_mode[port + 1][shelf + frame] == ((starts[frame] < 0 || (frame == 0 && kind == IDLE_OLD))
                                                               ? EXPECT_BAD : EXPECT_GOOD),
                    $sformatf("%s: port %0d in output frame %0d checked as %0d", where, port, frame,
                              checked_mode[port + 1][shelf + frame]));
          end
        end
      end
    end
  endfunction

  // resets in traffic, with lane resets 49 cycles apart so that the eight TX resets meet each
  // phase of the 8-entry crossing FIFO once
  task automatic run_resets();
    int order_port [12] = '{0, 1, 1, 2, 3, 3, 0, 0, 1, 2, 2, 3};
    int order_lane [12] = '{0, -1, 1, 0, -1, 1, 1, -1, 0, 1, -1, 0};
    int pattern;
    core_reset(shelf_start(3) + 150, 40, 0.25);
    for (int step = 0; step < 12; step++) begin
      lane_reset(order_port[step], order_lane[step], shelf_start(6) + 10 + 49 * step,
                 (step % 2 == 0) ? 16 : 16 + 2 * step, 0.1 + 0.07 * step);
    end
    all_resets(shelf_start(12) + 77, 16, 0.45);
    for (int step = 0; step < 12; step++) begin
      lane_reset(order_port[11 - step], order_lane[11 - step], shelf_start(16) + 6 + 49 * step, 16,
                 0.95 - 0.08 * step);
    end

    // lane resets on beats 0 and 2 of a sync slot
    lane_reset(1, 0, shelf_start(18) + 44, 16, 0.55);
    lane_reset(2, 1, shelf_start(19) + 46, 16, 0.2);
    core_reset(shelf_start(19) + 250, 16, 0.6);

    // port 0 lane 0 released half a cycle before an rx edge, so that beat 0 of the next sync slot
    // comes at the second edge and the search misses it. The lane then locks on the two patterns
    // after it, and the link frame of the first of them is refused. The peer's beat of cycle c is
    // sampled at the lane edge in cycle c + 1.
    pattern = shelf_start(21) + peer_delay[0] - peer_lead[0][0] + 1;
    if (rx_phase[0][0] >= 0.5) begin
      lane_reset(0, 0, pattern - 17, 16, rx_phase[0][0] - 0.5);
    end else begin
      lane_reset(0, 0, pattern - 18, 16, rx_phase[0][0] + 0.5);
    end
    out_override[1][22] = EXPECT_BAD;
  endtask

  task automatic run_lane_reset_disabled();
    lane_reset(1, 0, shelf_start(3) + 100, 20, 0.3);
    lane_reset(1, 1, shelf_start(3) + 130, 16, 0.6);
    lane_reset(1, -1, shelf_start(3) + 160, 16, 0.2);
    lane_reset(2, 0, shelf_start(4) + 100, 16, 0.4);
    lane_reset(2, 1, shelf_start(4) + 120, 24, 0.7);
    lane_reset(2, -1, shelf_start(4) + 150, 16, 0.55);
  endtask

  // lane clock phases, distinct per lane
  function automatic void set_phases(int variant);
    real base [12] = '{0.13, 0.87, 0.41, 0.66, 0.05, 0.95, 0.29, 0.52, 0.74, 0.21, 0.58, 0.36};
    for (int port = 0; port < 4; port++) begin
      tx_phase[port] = base[(3 * port + variant) % 12];
      rx_phase[port][0] = base[(3 * port + 1 + variant) % 12];
      rx_phase[port][1] = base[(3 * port + 2 + variant) % 12];
    end
  endfunction

  // watchdog
  initial begin
    wait (clocks_ready);
    #((end_cycle + 500) * period);
    fail($sformatf("watchdog: the run did not finish by cycle %0d", cycle));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int minimum_words;
    int words;
    real period_ns;

    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period = period_ns;
    end
    for (int port = 0; port < 4; port++) begin
      tx_rst_n[port] = 1'b0;
      rx_rst_n[port][0] = 1'b0;
      rx_rst_n[port][1] = 1'b0;
    end
    model_init();
    set_phases(int'(seed % 12));
    case (test_name)
      "workload": setup_workload();
      "commit_cutoff": setup_commit_cutoff();
      "tx_late": setup_tx_late();
      "tx_offset": setup_tx_offset();
      "local_window": setup_local_window();
      "elastic_skew": setup_elastic_skew();
      "config_before_pulse": setup_config_before_pulse();
      "crc_frame": setup_crc_frame();
      "resets": setup_resets();
      "frame_step": setup_frame_step();
      "reconfig": setup_reconfig();
      "lane_reset_disabled": setup_lane_reset_disabled();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    $display("note: test %s seed %0d period %0.3f ns", test_name, seed, period);
    clocks_ready = 1'b1;

    power_up();
    case (test_name)
      "resets": run_resets();
      "config_before_pulse": run_config_before_pulse();
      "tx_offset": core_reset(shelf_start(12) + 20, 20, 0.4);
      "local_window": core_reset(shelf_start(15) - 32, 16, 0.5);
      "lane_reset_disabled": run_lane_reset_disabled();
      "commit_cutoff": run_idle_commit();
      default: ;
    endcase
    wait_cycle(end_cycle);
    if (test_name == "config_before_pulse") begin
      check_config_before_pulse();
    end
    if (test_name == "commit_cutoff") begin
      check_commit_cutoff();
    end

    // results
    $display("note: %0d output frames checked, flagged per source %0d %0d %0d %0d %0d", u_scoreboard.frames_checked,
             u_scoreboard.frames_flagged[0], u_scoreboard.frames_flagged[1], u_scoreboard.frames_flagged[2],
             u_scoreboard.frames_flagged[3], u_scoreboard.frames_flagged[4]);
    $display("note: source frames expected good %0d, flagged %0d, flagged with exact words %0d, either %0d",
             u_scoreboard.mode_count[EXPECT_GOOD], u_scoreboard.mode_count[EXPECT_BAD],
             u_scoreboard.mode_count[EXPECT_BAD_EXACT], u_scoreboard.mode_count[EXPECT_EITHER]);
    if (u_scoreboard.frames_checked < 5) begin
      fail($sformatf("only %0d output frames were checked", u_scoreboard.frames_checked));
    end
    minimum_words = 1000000;
    for (int port = 0; port < 4; port++) begin
      case (port)
        0: words = g_port[0].u_monitor.whole_frames == 0 ? 0 : 1000 * g_port[0].u_monitor.data_words / (FRAME_CYCLES * g_port[0].u_monitor.whole_frames);
        1: words = g_port[1].u_monitor.whole_frames == 0 ? 0 : 1000 * g_port[1].u_monitor.data_words / (FRAME_CYCLES * g_port[1].u_monitor.whole_frames);
        2: words = g_port[2].u_monitor.whole_frames == 0 ? 0 : 1000 * g_port[2].u_monitor.data_words / (FRAME_CYCLES * g_port[2].u_monitor.whole_frames);
        default: words = g_port[3].u_monitor.whole_frames == 0 ? 0 : 1000 * g_port[3].u_monitor.data_words / (FRAME_CYCLES * g_port[3].u_monitor.whole_frames);
      endcase
      if (words < minimum_words) begin
        minimum_words = words;
      end
    end
    if (test_name == "workload") begin
      $display("FIGURE beam_words_per_kcycle %0d", (u_scoreboard.last_eof > u_scoreboard.first_sof)
               ? 1000 * u_scoreboard.whole_words / (u_scoreboard.last_eof - u_scoreboard.first_sof + 1) : 0);
      $display("FIGURE port_words_per_kcycle %0d", minimum_words);
    end
    $display("note: refused link delays %0d, refused maps %0d", error_events[ERROR_DELAY], error_events[ERROR_MAP]);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    end
    $finish;
  end

endmodule
