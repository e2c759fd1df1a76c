module port_rx_lane
  import ct_pkg::*;
(
  input  logic        clk,
  input  logic        lane_reset,
  input  logic [31:0] rx_data,

  output logic [31:0] write_data,
  output logic        write_mark
);

  localparam logic [8:0] LAST_POSITION = 9'(FRAME_CYCLES - 1);

  typedef enum logic [1:0] {
    SEARCH,
    CHECK,
    LOCK
  } lock_state_t;

  logic [31:0] lane_q;
  logic        match;
  logic [8:0]  position;
  logic        expected;
  logic        restart;
  logic        missed;
  lock_state_t state;

  // lane input register, then the pattern compare
  always_ff @(posedge clk) begin
    lane_q     <= rx_data;
    write_data <= lane_q;
  end

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      match <= 1'b0;
    end else begin
      match <= lane_q == SYNC_PATTERN;
    end
  end

  // beat position counted from the candidate pattern
  assign restart = (state == SEARCH) && match;

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      position <= '0;
      expected <= 1'b0;
    end else if (restart) begin
      position <= 9'd1;
      expected <= 1'b0;
    end else begin
      position <= (position == LAST_POSITION) ? 9'd0 : position + 9'd1;
      expected <= position == LAST_POSITION;
    end
  end

  // lock after two patterns 320 beats apart, unlock after two misses in a row
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      state  <= SEARCH;
      missed <= 1'b0;
    end else begin
      case (state)
        SEARCH: begin
          if (match) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (expected) begin
            if (match) begin
              state <= LOCK;
            end else begin
              state <= SEARCH;
            end
            missed <= 1'b0;
          end
        end
        default: begin
          if (expected) begin
            if (match) begin
              missed <= 1'b0;
            end else if (missed) begin
              state <= SEARCH;
            end else begin
              missed <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // frame marker on beat 0 of every sync slot while locked
  always_comb begin
    write_mark = 1'b0;
    if (expected) begin
      if (state == CHECK) begin
        write_mark = match;
      end else if (state == LOCK) begin
        write_mark = match || !missed;
      end
    end
  end

endmodule
