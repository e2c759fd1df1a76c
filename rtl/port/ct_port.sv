module ct_port #(
  parameter int ELASTIC_DEPTH = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_clk,
  input  logic         rx0_clk,
  input  logic         rx1_clk,
  input  logic         tx_rst_n,
  input  logic         rx0_rst_n,
  input  logic         rx1_rst_n,

  output logic [31:0]  tx0_data,
  output logic [31:0]  tx1_data,
  input  logic [31:0]  rx0_data,
  input  logic [31:0]  rx1_data,

  input  logic         txw_valid,
  input  logic [255:0] txw_data,
  input  logic [5:0]   txw_index,
  input  logic         txw_parity,
  input  logic         txw_empty,

  output logic         rxw_valid,
  output logic [255:0] rxw_data,
  output logic [5:0]   rxw_addr,
  output logic         rxw_bank,

  input  logic         cfg_valid,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         cfg_commit,

  input  logic         frame_strobe,
  input  logic         frame_parity,

  output logic         status_valid,
  output logic         status_parity,
  output logic [3:0]   status_flags,
  output logic         status_busy,

  input  logic         scan_mode,
  input  logic         scan_enable,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         tx_clock;
  logic         rx0_clock;
  logic         rx1_clock;

  logic         core_reset_n;
  logic         core_reset;
  logic         tx_reset_sync_n;
  logic         tx_core_reset_sync_n;
  logic         tx_reset_core_sync_n;
  logic         tx_lane_reset;
  logic         tx_write_reset;
  logic         rx0_reset_sync_n;
  logic         rx0_core_reset_sync_n;
  logic         rx0_reset_core_sync_n;
  logic         rx0_lane_reset;
  logic         rx0_write_reset;
  logic         rx0_read_reset;
  logic         rx1_reset_sync_n;
  logic         rx1_core_reset_sync_n;
  logic         rx1_reset_core_sync_n;
  logic         rx1_lane_reset;
  logic         rx1_write_reset;
  logic         rx1_read_reset;

  logic         time_valid;
  logic [8:0]   tx_count;
  logic         tx_parity;
  logic         tx_high;
  logic         tx_previous;
  logic [8:0]   rx_count;
  logic         rx_parity;

  logic         tx_enable;
  logic [8:0]   tx_offset_low;
  logic         tx_offset_high;
  logic [79:1]  tx_slots;
  logic         rx_enable;
  logic         port_enabled;
  logic [8:0]   rx_delay_low;
  logic         rx_delay_high;
  logic [79:1]  rx_slots;
  logic         tx_boundary;
  logic         rx_boundary;
  logic         tx_busy;
  logic         rx_busy;

  logic         fifo_flush;
  logic         accept_valid;
  logic [7:0]   accept_sequence;
  logic         head_valid;
  logic [7:0]   head_sequence;
  logic         head_empty;
  logic [255:0] head_word;
  logic         head_pop;
  logic         word_late;
  logic         word_overflow;
  logic         framer_busy;
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         beat_dropped;
  logic         crossing_not_empty;

  logic [31:0]  rx0_write_data;
  logic         rx0_write_mark;
  logic [31:0]  rx1_write_data;
  logic         rx1_write_mark;
  logic [1:0]   lane_available;
  logic [1:0]   lane_near_full;
  logic [1:0]   lane_valid;
  logic [1:0]   lane_mark;
  logic [31:0]  lane0_data;
  logic [31:0]  lane1_data;
  logic [1:0]   lane_read;
  logic [1:0]   lane_jump;
  logic         align_busy;
  logic         received_valid;
  logic [63:0]  received_data;
  logic [6:0]   received_slot;
  logic [1:0]   received_beat;
  logic         received_bank;
  logic         frame_close;
  logic         frame_aligned;
  logic         frame_continued;
  logic         release_fail;
  logic         release_fail_parity;
  logic         deframer_busy;

  // lane clocks fall back to core_clk in shift
  ct_clock_mux u_tx_clock_mux (
    .clk0    (tx_clk),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (tx_clock)
  );

  ct_clock_mux u_rx0_clock_mux (
    .clk0    (rx0_clk),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (rx0_clock)
  );

  ct_clock_mux u_rx1_clock_mux (
    .clk0    (rx1_clk),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (rx1_clock)
  );

  // core reset pipeline
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  assign core_reset = !core_reset_n;

  // tx lane resets
  ct_reset_sync u_tx_reset_sync (
    .clk       (tx_clock),
    .rst_in_n  (tx_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (tx_reset_sync_n)
  );

  // the core reset reaches each lane side as a level, so that no core flop
  // drives an asynchronous reset
  ct_sync2 u_tx_core_reset_sync (
    .clk (tx_clock),
    .d   (core_reset_n),
    .q   (tx_core_reset_sync_n)
  );

  ct_reset_sync u_tx_reset_core_sync (
    .clk       (core_clk),
    .rst_in_n  (tx_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (tx_reset_core_sync_n)
  );

  always_ff @(posedge tx_clock) begin
    tx_lane_reset <= !(tx_reset_sync_n && tx_core_reset_sync_n);
  end

  always_ff @(posedge core_clk) begin
    tx_write_reset <= !(core_reset_n && tx_reset_core_sync_n);
  end

  // rx lane resets
  ct_reset_sync u_rx0_reset_sync (
    .clk       (rx0_clock),
    .rst_in_n  (rx0_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rx0_reset_sync_n)
  );

  ct_sync2 u_rx0_core_reset_sync (
    .clk (rx0_clock),
    .d   (core_reset_n),
    .q   (rx0_core_reset_sync_n)
  );

  ct_reset_sync u_rx0_reset_core_sync (
    .clk       (core_clk),
    .rst_in_n  (rx0_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rx0_reset_core_sync_n)
  );

  ct_reset_sync u_rx1_reset_sync (
    .clk       (rx1_clock),
    .rst_in_n  (rx1_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rx1_reset_sync_n)
  );

  ct_sync2 u_rx1_core_reset_sync (
    .clk (rx1_clock),
    .d   (core_reset_n),
    .q   (rx1_core_reset_sync_n)
  );

  ct_reset_sync u_rx1_reset_core_sync (
    .clk       (core_clk),
    .rst_in_n  (rx1_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rx1_reset_core_sync_n)
  );

  // the lock state takes the lane reset alone, so a core reset keeps the lock
  always_ff @(posedge rx0_clock) begin
    rx0_lane_reset  <= !rx0_reset_sync_n;
    rx0_write_reset <= !(rx0_reset_sync_n && rx0_core_reset_sync_n);
  end

  always_ff @(posedge rx1_clock) begin
    rx1_lane_reset  <= !rx1_reset_sync_n;
    rx1_write_reset <= !(rx1_reset_sync_n && rx1_core_reset_sync_n);
  end

  always_ff @(posedge core_clk) begin
    rx0_read_reset <= !(core_reset_n && rx0_reset_core_sync_n);
    rx1_read_reset <= !(core_reset_n && rx1_reset_core_sync_n);
  end

  // frame timing and configuration
  assign port_enabled = tx_enable || rx_enable;

  port_timebase u_timebase (
    .clk          (core_clk),
    .reset        (core_reset),
    .enable       (port_enabled),
    .frame_strobe (frame_strobe),
    .frame_parity (frame_parity),
    .time_valid   (time_valid),
    .tx_count     (tx_count),
    .tx_parity    (tx_parity),
    .tx_high      (tx_high),
    .tx_previous  (tx_previous),
    .rx_count     (rx_count),
    .rx_parity    (rx_parity)
  );

  port_config u_config (
    .clk            (core_clk),
    .reset          (core_reset),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_commit     (cfg_commit),
    .tx_boundary    (tx_boundary),
    .rx_boundary    (rx_boundary),
    .tx_busy        (tx_busy),
    .rx_busy        (rx_busy),
    .tx_enable      (tx_enable),
    .tx_offset_low  (tx_offset_low),
    .tx_offset_high (tx_offset_high),
    .tx_slots       (tx_slots),
    .rx_enable      (rx_enable),
    .rx_delay_low   (rx_delay_low),
    .rx_delay_high  (rx_delay_high),
    .rx_slots       (rx_slots),
    .status_busy    (status_busy)
  );

  assign tx_busy = framer_busy || crossing_not_empty;
  assign rx_busy = align_busy || deframer_busy;

  // transmit path
  port_tx_fifo u_tx_fifo (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_enable     (scan_enable),
    .flush           (fifo_flush),
    .txw_valid       (txw_valid),
    .txw_data        (txw_data),
    .txw_index       (txw_index),
    .txw_parity      (txw_parity),
    .txw_empty       (txw_empty),
    .time_valid      (time_valid),
    .time_parity     (tx_parity),
    .time_high       (tx_high),
    .accept_valid    (accept_valid),
    .accept_sequence (accept_sequence),
    .head_valid      (head_valid),
    .head_sequence   (head_sequence),
    .head_empty      (head_empty),
    .head_word       (head_word),
    .pop             (head_pop),
    .late            (word_late),
    .overflow        (word_overflow)
  );

  port_tx_framer u_tx_framer (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_enable     (scan_enable),
    .time_valid      (time_valid),
    .time_count      (tx_count),
    .time_parity     (tx_parity),
    .time_high       (tx_high),
    .time_previous   (tx_previous),
    .enable          (tx_enable),
    .offset_low      (tx_offset_low),
    .offset_high     (tx_offset_high),
    .slots           (tx_slots),
    .boundary        (tx_boundary),
    .busy            (framer_busy),
    .flush           (fifo_flush),
    .accept_valid    (accept_valid),
    .accept_sequence (accept_sequence),
    .head_valid      (head_valid),
    .head_sequence   (head_sequence),
    .head_empty      (head_empty),
    .head_word       (head_word),
    .pop             (head_pop),
    .word_late       (word_late),
    .word_overflow   (word_overflow),
    .beat_dropped    (beat_dropped),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data)
  );

  port_tx_cdc u_tx_cdc (
    .scan_enable   (scan_enable),
    .core_clk      (core_clk),
    .core_reset    (tx_write_reset),
    .write_valid   (beat_valid),
    .write_data    (beat_data),
    .write_dropped (beat_dropped),
    .not_empty     (crossing_not_empty),
    .tx_clk        (tx_clock),
    .tx_reset      (tx_lane_reset),
    .tx0_data      (tx0_data),
    .tx1_data      (tx1_data)
  );

  // receive lanes
  port_rx_lane u_rx0_lane (
    .clk          (rx0_clock),
    .lane_reset   (rx0_lane_reset),
    .rx_data      (rx0_data),
    .write_data   (rx0_write_data),
    .write_mark   (rx0_write_mark)
  );

  port_rx_lane u_rx1_lane (
    .clk          (rx1_clock),
    .lane_reset   (rx1_lane_reset),
    .rx_data      (rx1_data),
    .write_data   (rx1_write_data),
    .write_mark   (rx1_write_mark)
  );

  port_elastic #(
    .DEPTH (ELASTIC_DEPTH)
  ) u_rx0_elastic (
    .scan_enable  (scan_enable),
    .write_clk    (rx0_clock),
    .write_reset  (rx0_write_reset),
    .write_data   (rx0_write_data),
    .write_mark   (rx0_write_mark),
    .read_clk     (core_clk),
    .read_reset   (rx0_read_reset),
    .read         (lane_read[0]),
    .jump         (lane_jump[0]),
    .available    (lane_available[0]),
    .near_full    (lane_near_full[0]),
    .read_valid   (lane_valid[0]),
    .read_mark    (lane_mark[0]),
    .read_data    (lane0_data)
  );

  port_elastic #(
    .DEPTH (ELASTIC_DEPTH)
  ) u_rx1_elastic (
    .scan_enable  (scan_enable),
    .write_clk    (rx1_clock),
    .write_reset  (rx1_write_reset),
    .write_data   (rx1_write_data),
    .write_mark   (rx1_write_mark),
    .read_clk     (core_clk),
    .read_reset   (rx1_read_reset),
    .read         (lane_read[1]),
    .jump         (lane_jump[1]),
    .available    (lane_available[1]),
    .near_full    (lane_near_full[1]),
    .read_valid   (lane_valid[1]),
    .read_mark    (lane_mark[1]),
    .read_data    (lane1_data)
  );

  // receive frame
  port_rx_align u_rx_align (
    .clk             (core_clk),
    .reset           (core_reset),
    .time_valid      (time_valid),
    .time_count      (rx_count),
    .time_parity     (rx_parity),
    .enable          (rx_enable),
    .delay_low       (rx_delay_low),
    .delay_high      (rx_delay_high),
    .boundary        (rx_boundary),
    .busy            (align_busy),
    .lane_available  (lane_available),
    .lane_near_full  (lane_near_full),
    .lane_valid      (lane_valid),
    .lane_mark       (lane_mark),
    .lane0_data      (lane0_data),
    .lane1_data      (lane1_data),
    .lane_read       (lane_read),
    .lane_jump       (lane_jump),
    .beat_valid      (received_valid),
    .beat_data       (received_data),
    .beat_slot       (received_slot),
    .beat_number     (received_beat),
    .beat_bank       (received_bank),
    .close           (frame_close),
    .close_aligned   (frame_aligned),
    .close_continued (frame_continued),
    .fail            (release_fail),
    .fail_parity     (release_fail_parity)
  );

  port_rx_deframer u_rx_deframer (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_enable     (scan_enable),
    .slots           (rx_slots),
    .beat_valid      (received_valid),
    .beat_data       (received_data),
    .beat_slot       (received_slot),
    .beat_number     (received_beat),
    .beat_bank       (received_bank),
    .close           (frame_close),
    .close_aligned   (frame_aligned),
    .close_continued (frame_continued),
    .fail            (release_fail),
    .fail_parity     (release_fail_parity),
    .rxw_valid       (rxw_valid),
    .rxw_data        (rxw_data),
    .rxw_addr        (rxw_addr),
    .rxw_bank        (rxw_bank),
    .status_valid    (status_valid),
    .status_parity   (status_parity),
    .status_flags    (status_flags),
    .busy            (deframer_busy)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
