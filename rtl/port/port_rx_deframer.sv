module port_rx_deframer
  import ct_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic [79:1]  slots,

  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [6:0]   beat_slot,
  input  logic [1:0]   beat_number,
  input  logic         beat_bank,
  input  logic         close,
  input  logic         close_aligned,
  input  logic         close_continued,
  input  logic         fail,
  input  logic         fail_parity,

  output logic         rxw_valid,
  output logic [255:0] rxw_data,
  output logic [5:0]   rxw_addr,
  output logic         rxw_bank,

  output logic         status_valid,
  output logic         status_parity,
  output logic [3:0]   status_flags,
  output logic         busy
);

  logic [127:0] slot_table;
  logic         slot_start;
  logic         lookup_data;
  logic [6:0]   data_count;

  logic         stage_valid;
  logic         stage_sync;
  logic         stage_data;
  logic [5:0]   stage_index;
  logic [63:0]  stage_beat;
  logic [1:0]   stage_number;
  logic         stage_bank;
  logic         stage_close;
  logic         stage_aligned;
  logic         stage_continued;
  logic         stage_fail;
  logic         stage_fail_parity;

  logic [63:0]  held_beat [3];
  logic         word_done;
  logic         word_clock;
  logic         sync_number;
  logic         sync_crc;
  logic [15:0]  frame_number;
  logic [4:0]   peer_flags;

  logic         current_bank;
  logic         current_sequence_error;
  logic         have_number;
  logic [15:0]  expected_number;
  logic         awaiting;
  logic         previous_bank;
  logic         previous_sequence_error;
  logic         previous_peer_error;
  logic         previous_crc_unchecked;

  logic         event_valid;
  logic         event_parity;
  logic [3:0]   event_flags;
  logic [31:0]  data_term;
  logic         check_feed;
  logic         check_field;
  logic         check_emit;
  logic [31:0]  check_term;
  logic         check_event;
  logic         check_event_parity;
  logic [3:0]   check_event_flags;
  logic [31:0]  crc;
  logic [31:0]  state_term;
  logic         crc_error;

  // slot kind from the active RX table, looked up at beat 0 and held
  assign slot_table  = {48'b0, slots, 1'b0};
  assign slot_start  = beat_valid && (beat_number == 2'd0);
  assign lookup_data = slot_table[beat_slot] && !data_count[6];

  always_ff @(posedge clk) begin
    if (slot_start) begin
      if (beat_slot == 7'd0) begin
        data_count <= '0;
      end else if (lookup_data) begin
        data_count <= data_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_close <= 1'b0;
      stage_fail  <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
      stage_close <= close;
      stage_fail  <= fail;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      stage_sync  <= beat_slot == 7'd0;
      stage_data  <= lookup_data;
      stage_index <= data_count[5:0];
    end
  end

  always_ff @(posedge clk) begin
    stage_beat        <= beat_data;
    stage_number      <= beat_number;
    stage_bank        <= beat_bank;
    stage_aligned     <= close_aligned;
    stage_continued   <= close_continued;
    stage_fail_parity <= fail_parity;
  end

  // 64-to-256 gearbox
  assign word_done = stage_valid && stage_data && (stage_number == 2'd3);

  for (genvar index = 0; index < 3; index++) begin : held_gen
    logic held_clock;

    ct_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (stage_valid && stage_data && (stage_number == 2'(index))),
      .test_enable (scan_enable),
      .gclk        (held_clock)
    );

    logic [63:0] held;

    always_ff @(posedge held_clock) begin
      held <= stage_beat;
    end

    assign held_beat[index] = held;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rxw_valid <= 1'b0;
    end else begin
      rxw_valid <= word_done;
    end
  end

  ct_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_done),
    .test_enable (scan_enable),
    .gclk        (word_clock)
  );

  always_ff @(posedge word_clock) begin
    rxw_data <= {stage_beat, held_beat[2], held_beat[1], held_beat[0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rxw_addr <= '0;
      rxw_bank <= 1'b0;
    end else if (word_done) begin
      rxw_addr <= stage_index;
      rxw_bank <= stage_bank;
    end
  end

  // sync slot fields
  assign sync_number  = stage_valid && stage_sync && (stage_number == 2'd1);
  assign sync_crc     = stage_valid && stage_sync && (stage_number == 2'd2);
  assign frame_number = stage_beat[15:0];
  assign peer_flags   = stage_beat[36:32];

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      current_bank <= stage_bank;
    end
  end

  // frame number steps by one within a run of released frames
  always_ff @(posedge clk) begin
    if (reset) begin
      have_number <= 1'b0;
    end else if (stage_close && !stage_continued) begin
      have_number <= 1'b0;
    end else if (sync_number) begin
      have_number <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || stage_close) begin
      current_sequence_error <= 1'b0;
    end else if (sync_number) begin
      current_sequence_error <= have_number && (frame_number != expected_number);
    end
  end

  always_ff @(posedge clk) begin
    if (sync_number) begin
      expected_number <= frame_number + 16'd1;
    end
  end

  // a frame that runs on into the next one waits for that sync slot's flags and crc
  always_ff @(posedge clk) begin
    if (reset) begin
      awaiting <= 1'b0;
    end else if (stage_close) begin
      awaiting <= stage_continued;
    end else if (sync_crc) begin
      awaiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_close && stage_continued) begin
      previous_bank           <= current_bank;
      previous_sequence_error <= current_sequence_error;
    end
  end

  always_ff @(posedge clk) begin
    if (sync_number && awaiting) begin
      previous_peer_error    <= peer_flags != 5'd0;
      previous_crc_unchecked <= peer_flags[FLAG_NO_PREV];
    end
  end

  // a frame closed without a successor reports its alignment, or an unchecked crc when aligned
  always_comb begin
    event_valid  = 1'b0;
    event_parity = current_bank;
    event_flags  = '0;
    if (stage_close && !stage_continued) begin
      event_valid                  = 1'b1;
      event_flags[STATUS_CRC]      = stage_aligned;
      event_flags[STATUS_ALIGN]    = !stage_aligned;
      event_flags[STATUS_SEQUENCE] = current_sequence_error;
    end else if (stage_fail) begin
      event_valid               = 1'b1;
      event_parity              = stage_fail_parity;
      event_flags[STATUS_ALIGN] = 1'b1;
    end
  end

  // crc data term, then the one-cycle state loop
  port_crc32 #(
    .WIDTH (64)
  ) u_data_term (
    .crc_in  (32'b0),
    .data_in (stage_beat),
    .crc_out (data_term)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      check_feed  <= 1'b0;
      check_field <= 1'b0;
      check_emit  <= 1'b0;
      check_event <= 1'b0;
    end else begin
      check_feed  <= stage_valid && stage_data;
      check_field <= sync_crc;
      check_emit  <= sync_crc && awaiting;
      check_event <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_term         <= sync_crc ? stage_beat[31:0] : data_term;
    check_event_parity <= event_parity;
    check_event_flags  <= event_flags;
  end

  port_crc32 #(
    .WIDTH (64)
  ) u_state_term (
    .crc_in  (crc),
    .data_in (64'b0),
    .crc_out (state_term)
  );

  always_ff @(posedge clk) begin
    if (reset || check_field) begin
      crc <= '1;
    end else if (check_feed) begin
      crc <= state_term ^ check_term;
    end
  end

  assign crc_error = crc != check_term;

  // status of one received frame
  always_ff @(posedge clk) begin
    if (reset) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= check_emit || check_event;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_parity <= 1'b0;
      status_flags  <= '0;
    end else if (check_emit) begin
      status_parity                 <= previous_bank;
      status_flags[STATUS_CRC]      <= !previous_crc_unchecked && crc_error;
      status_flags[STATUS_ALIGN]    <= 1'b0;
      status_flags[STATUS_PEER]     <= previous_peer_error;
      status_flags[STATUS_SEQUENCE] <= previous_sequence_error;
    end else if (check_event) begin
      status_parity <= check_event_parity;
      status_flags  <= check_event_flags;
    end
  end

  assign busy = stage_valid || stage_close || stage_fail || awaiting || check_feed || check_field
                || check_emit || check_event || rxw_valid || status_valid;

endmodule
