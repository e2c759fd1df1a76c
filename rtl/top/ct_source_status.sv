module ct_source_status
  import ct_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            local_run,
  input  logic            local_first,
  input  logic            local_bad,
  input  logic            local_parity,
  input  logic [3:0]      local_enable,
  input  logic [3:0]      report_valid,
  input  logic [3:0]      report_parity,
  input  logic [3:0][3:0] report_flags,
  input  logic            report_done,
  input  logic            report_frame,
  output logic [1:0][4:0] error
);

  logic            frame_open;
  logic            working;
  logic            frame_parity;
  logic [3:0]      frame_enable;
  logic [1:0]      local_flag;
  logic [1:0][3:0] enabled;
  logic [7:0]      fresh;
  logic [7:0]      flagged;
  logic [7:0]      clear;
  logic [7:0]      arrive;

  // local status, copied to its parity register when the next frame starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open   <= 1'b0;
      working      <= 1'b0;
      frame_parity <= 1'b0;
      frame_enable <= '0;
      local_flag   <= '0;
      enabled      <= '0;
    end else if (local_run) begin
      if (local_first) begin
        if (frame_open) begin
          local_flag[frame_parity] <= working;
          enabled[frame_parity]   <= frame_enable;
        end
        frame_open   <= 1'b1;
        working      <= local_bad;
        frame_parity <= local_parity;
        frame_enable <= local_enable;
      end else begin
        working <= working || local_bad;
      end
    end
  end

  // port reports are indexed by 4 x parity + port, and the report at beam_eof clears the
  // fresh bits of its parity and wins over a report that arrives in the same cycle
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      clear[port]      = report_done && !report_frame;
      clear[port + 4]  = report_done && report_frame;
      arrive[port]     = report_valid[port] && !report_parity[port];
      arrive[port + 4] = report_valid[port] && report_parity[port];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (!rst_n) begin
        fresh[slot]   <= 1'b0;
        flagged[slot] <= 1'b0;
      end else if (clear[slot]) begin
        fresh[slot] <= 1'b0;
      end else if (arrive[slot]) begin
        fresh[slot]   <= 1'b1;
        flagged[slot] <= report_flags[slot % 4] != '0;
      end
    end
  end

  assign error[0] = {~(fresh[3:0] & ~flagged[3:0] & enabled[0]), local_flag[0]};
  assign error[1] = {~(fresh[7:4] & ~flagged[7:4] & enabled[1]), local_flag[1]};

endmodule
