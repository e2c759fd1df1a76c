module ct_distributor
  import ct_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          port_clk,
  input  logic [3:0]          port_rst_n,
  input  logic [255:0]        word_data,
  input  logic                word_empty,
  input  logic                word_run,
  input  logic                word_first,
  input  logic                word_cut,
  input  logic [1:0]          word_time,
  input  logic [6:0]          word_channel,
  input  logic [23:0]         word_map,
  input  logic [3:0]          word_enable,
  input  logic [1:0]          frame,
  output logic [3:0]          txw_valid,
  output logic [3:0][255:0]   txw_data,
  output logic [3:0][5:0]     txw_index,
  output logic [3:0]          txw_parity,
  output logic [3:0]          txw_empty,
  output logic                route_local,
  output logic [255:0]        route_data,
  output logic [5:0]          route_index,
  output logic                route_parity,
  output logic                route_tag,
  output logic                route_run,
  output logic                route_first,
  output logic                route_bad,
  output logic [3:0]          route_enable
);

  logic [2:0]       code;
  logic [4:0]       destination;
  logic [4:0]       count [SOURCES];
  logic             sample_start;
  logic [4:0]       slot;
  logic             drop;
  logic [3:0]       route_port;
  logic             route_empty;

  // destination and channel index
  assign code         = word_map[3 * word_channel[2:0] +: 3];
  assign sample_start = word_channel == 7'd0;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      destination[port] = code == 3'(port);
    end
    destination[PORTS] = code == DEST_LOCAL;
    slot = '0;
    if (!sample_start) begin
      for (int target = 0; target < SOURCES; target++) begin
        slot = slot | ({5{destination[target]}} & count[target]);
      end
    end
  end

  assign drop = slot[4];

  // counters stop at 16, which marks every later channel of the time sample as dropped
  always_ff @(posedge clk) begin
    for (int target = 0; target < SOURCES; target++) begin
      if (!rst_n) begin
        count[target] <= '0;
      end else if (sample_start) begin
        count[target] <= {4'd0, destination[target]};
      end else if (destination[target] && !count[target][4]) begin
        count[target] <= count[target] + 5'd1;
      end
    end
  end

  // route stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_port  <= '0;
      route_local <= 1'b0;
      route_run   <= 1'b0;
      route_first <= 1'b0;
      route_bad   <= 1'b0;
    end else begin
      route_port  <= {PORTS{word_run && !drop}} & destination[PORTS-1:0] & word_enable;
      route_local <= word_run && !drop && destination[PORTS];
      route_run   <= word_run;
      route_first <= word_first;
      route_bad   <= word_run && (word_cut || (destination[PORTS] && (word_empty || drop)));
    end
  end

  always_ff @(posedge clk) begin
    route_data   <= word_empty ? '0 : word_data;
    route_index  <= {word_time, slot[3:0]};
    route_parity <= frame[0];
    route_tag    <= frame[1];
    route_empty  <= word_empty;
    route_enable <= word_enable;
  end

  // port word registers, one beside each partition
  ct_port_word u_word0 (
    .clk        (port_clk[0]),
    .rst_n      (port_rst_n[0]),
    .load       (route_port[0]),
    .data       (route_data),
    .index      (route_index),
    .parity     (route_parity),
    .empty      (route_empty),
    .txw_valid  (txw_valid[0]),
    .txw_data   (txw_data[0]),
    .txw_index  (txw_index[0]),
    .txw_parity (txw_parity[0]),
    .txw_empty  (txw_empty[0])
  );

  ct_port_word u_word1 (
    .clk        (port_clk[1]),
    .rst_n      (port_rst_n[1]),
    .load       (route_port[1]),
    .data       (route_data),
    .index      (route_index),
    .parity     (route_parity),
    .empty      (route_empty),
    .txw_valid  (txw_valid[1]),
    .txw_data   (txw_data[1]),
    .txw_index  (txw_index[1]),
    .txw_parity (txw_parity[1]),
    .txw_empty  (txw_empty[1])
  );

  ct_port_word u_word2 (
    .clk        (port_clk[2]),
    .rst_n      (port_rst_n[2]),
    .load       (route_port[2]),
    .data       (route_data),
    .index      (route_index),
    .parity     (route_parity),
    .empty      (route_empty),
    .txw_valid  (txw_valid[2]),
    .txw_data   (txw_data[2]),
    .txw_index  (txw_index[2]),
    .txw_parity (txw_parity[2]),
    .txw_empty  (txw_empty[2])
  );

  ct_port_word u_word3 (
    .clk        (port_clk[3]),
    .rst_n      (port_rst_n[3]),
    .load       (route_port[3]),
    .data       (route_data),
    .index      (route_index),
    .parity     (route_parity),
    .empty      (route_empty),
    .txw_valid  (txw_valid[3]),
    .txw_data   (txw_data[3]),
    .txw_index  (txw_index[3]),
    .txw_parity (txw_parity[3]),
    .txw_empty  (txw_empty[3])
  );

endmodule
