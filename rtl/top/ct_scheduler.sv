module ct_scheduler
  import ct_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_pulse,
  input  logic        word_run,
  input  logic        word_first,
  input  logic        boundary,
  input  logic [9:0]  read_offset,
  input  logic [3:0]  port_enable,
  input  logic [3:0]  enable_pending,
  input  logic [3:0]  port_write,
  input  logic [3:0]  port_busy,
  input  logic [11:0] lane_rst_n,
  output logic [1:0]  frame,
  output logic        read_boundary,
  output logic        read_valid,
  output logic [2:0]  read_source,
  output logic [5:0]  read_addr,
  output logic        read_bank,
  output logic        read_tag,
  output logic        read_sof,
  output logic        read_eof,
  output logic [3:0]  frame_strobe,
  output logic [3:0]  frame_parity,
  output logic [3:0]  gate_port,
  output logic        gate_memory,
  output logic        gate_local
);

  // the start is matched eleven cycles ahead of beam_sof at the pins, the latency from the
  // ingest pins through the match, the command chain and the output stage
  localparam int READ_LEAD = 11;

  // after reset the gates stay open long enough for the regional reset stage, the partition's
  // own reset register and its first status_busy to pass
  localparam int RESET_DRAIN = 8;
  localparam int LANE_DRAIN  = 16;
  localparam int WRITE_HOLD  = 4;

  // the frame start is seen at the ingest register one cycle after the pulse, and the port
  // strobe register adds one more
  localparam int STROBE_STAGES = FRAME_STROBE_DELAY - 2;

  logic             next_parity;
  logic             past_first;
  logic [1:0][9:0]  elapsed;
  logic [9:0]       target;
  logic             match_even;
  logic             match_odd;
  logic             start;
  logic             start_bank;
  logic             start_tag;
  logic             active;
  logic [2:0]       next_source;
  logic [1:0]       next_time;
  logic [3:0]       next_index;
  logic             last;
  logic [STROBE_STAGES-1:0] strobe_delay;
  logic [STROBE_STAGES-1:0] parity_delay;
  logic [11:0]      lane_sync;
  logic [3:0]       lane_reset;
  logic [3:0]       port_active;
  logic [3:0]       reset_count;
  logic [3:0][4:0]  lane_count;
  logic [3:0][2:0]  hold_count;
  logic             strobe_sent;

  // frame count
  assign next_parity = word_run && !frame[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame      <= '0;
      past_first <= 1'b0;
    end else if (boundary) begin
      frame      <= word_run ? frame + 2'd1 : 2'd0;
      past_first <= past_first || word_run;
    end
  end

  // time since the start of the latest frame of each parity, so that a frame cut short
  // by an early pulse still starts its output frame at its own start plus R
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (boundary && next_parity == parity[0]) begin
          elapsed[parity] <= '0;
        end else begin
          elapsed[parity] <= elapsed[parity] + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    target <= read_offset - 10'(READ_LEAD);
  end

  // an odd output frame that starts in an even ingest frame is the previous frame, which
  // does not exist before frame 1
  assign match_even = elapsed[0] == target;
  assign match_odd  = elapsed[1] == target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start      <= 1'b0;
      start_bank <= 1'b0;
      start_tag  <= 1'b0;
    end else begin
      start      <= word_run && (match_even || (match_odd && (frame[0] || past_first)));
      start_bank <= match_odd;
      start_tag  <= frame[1] ^ (match_odd && !frame[0]);
    end
  end

  // read sequence, channel-major over the five sources
  assign last = next_source == 3'd4 && next_time == 2'd3 && next_index == 4'd15;

  // the read group is applied while the third command from the end is loaded, so that the
  // target register already holds the new offset when the start of the first output frame
  // after this one is matched
  assign read_boundary = !active || (next_source == 3'd2 && next_time == 2'd3 && next_index == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      next_source <= '0;
      next_time   <= '0;
      next_index  <= '0;
      read_valid  <= 1'b0;
      read_source <= '0;
      read_addr   <= '0;
      read_bank   <= 1'b0;
      read_tag    <= 1'b0;
      read_sof    <= 1'b0;
      read_eof    <= 1'b0;
    end else if (active) begin
      read_valid  <= 1'b1;
      read_source <= next_source;
      read_addr   <= {next_time, next_index};
      read_sof    <= 1'b0;
      read_eof    <= last;
      active      <= !last;
      if (next_source == 3'd4) begin
        next_source <= '0;
        next_time   <= next_time + 2'd1;
        if (next_time == 2'd3) begin
          next_index <= next_index + 4'd1;
        end
      end else begin
        next_source <= next_source + 3'd1;
      end
    end else if (start) begin
      read_valid  <= 1'b1;
      read_source <= '0;
      read_addr   <= '0;
      read_bank   <= start_bank;
      read_tag    <= start_tag;
      read_sof    <= 1'b1;
      read_eof    <= 1'b0;
      active      <= 1'b1;
      next_source <= 3'd1;
      next_time   <= '0;
      next_index  <= '0;
    end else begin
      read_valid <= 1'b0;
      read_sof   <= 1'b0;
      read_eof   <= 1'b0;
    end
  end

  // frame strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_delay <= '0;
      parity_delay <= '0;
      frame_strobe <= '0;
      frame_parity <= '0;
    end else begin
      strobe_delay <= {strobe_delay[STROBE_STAGES-2:0], word_first};
      parity_delay <= {parity_delay[STROBE_STAGES-2:0], frame[0]};
      frame_strobe <= {PORTS{strobe_delay[STROBE_STAGES-1]}};
      frame_parity <= {PORTS{parity_delay[STROBE_STAGES-1]}};
    end
  end

  // lane resets
  ct_sync2 #(
    .WIDTH (12)
  ) u_lane_sync (
    .clk (clk),
    .d   (lane_rst_n),
    .q   (lane_sync)
  );

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      lane_reset[port] = !(&lane_sync[3 * port +: 3]);
    end
  end

  assign port_active = port_enable | enable_pending | port_write | port_busy;

  // every partition sees the strobe of frame 0, so that a port enabled later knows that
  // the frame before its first one exists
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_sent <= 1'b0;
    end else if (frame_strobe[0]) begin
      strobe_sent <= 1'b1;
    end
  end

  // the synchronous reset opens every gate, and each enable comes from its own flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= 4'(RESET_DRAIN);
      lane_count  <= '0;
      hold_count  <= '0;
      gate_port   <= '1;
      gate_memory <= 1'b1;
      gate_local  <= 1'b1;
    end else begin
      if (reset_count != '0) begin
        reset_count <= reset_count - 4'd1;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (lane_reset[port]) begin
          lane_count[port] <= 5'(LANE_DRAIN);
        end else if (lane_count[port] != '0) begin
          lane_count[port] <= lane_count[port] - 5'd1;
        end
        if (port_active[port]) begin
          hold_count[port] <= 3'(WRITE_HOLD);
        end else if (hold_count[port] != '0) begin
          hold_count[port] <= hold_count[port] - 3'd1;
        end
        gate_port[port] <= reset_count != '0 || port_active[port] || hold_count[port] != '0
                           || lane_reset[port] || lane_count[port] != '0 || !strobe_sent;
      end
      gate_memory <= reset_count != '0 || word_run || word_pulse;
      gate_local  <= reset_count != '0 || word_run || word_pulse;
    end
  end

endmodule
