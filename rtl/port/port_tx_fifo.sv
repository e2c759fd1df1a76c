module port_tx_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         flush,
  input  logic         scan_enable,

  input  logic         txw_valid,
  input  logic [255:0] txw_data,
  input  logic [5:0]   txw_index,
  input  logic         txw_parity,
  input  logic         txw_empty,

  input  logic         time_valid,
  input  logic         time_parity,
  input  logic         time_high,

  input  logic         accept_valid,
  input  logic [7:0]   accept_sequence,

  output logic         head_valid,
  output logic [7:0]   head_sequence,
  output logic         head_empty,
  output logic [255:0] head_word,
  input  logic         pop,

  output logic         late,
  output logic         overflow
);

  localparam int DEPTH = 16;

  logic         valid_q;
  logic [255:0] data_q;
  logic [6:0]   sequence_q;
  logic         empty_q;

  logic [255:0] word_store [DEPTH];
  logic [7:0]   sequence_store [DEPTH];
  logic         empty_store [DEPTH];

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [4:0]       count;
  logic             full;
  logic             high_even_q;
  logic             high_odd_q;
  logic             word_high;
  logic [7:0]       tagged_sequence;
  logic             index_behind;
  logic             same_frame;
  logic             frame_behind;
  logic             too_late;
  logic             push;
  logic [7:0]       read_sequence;
  logic             read_empty;

  // boundary registers
  always_ff @(posedge clk) begin
    valid_q    <= txw_valid;
    data_q     <= txw_data;
    sequence_q <= {txw_parity, txw_index};
    empty_q    <= txw_empty;
  end

  // the word belongs to the current TX frame or to the one before it, and ahead of the
  // first strobe to the frame that the strobe starts; both choices are registered with the
  // word, which keeps the frame bit off the compare path
  always_ff @(posedge clk) begin
    high_even_q <= time_valid && time_high;
    high_odd_q  <= time_valid && (time_high ^ !time_parity);
  end

  assign word_high       = sequence_q[6] ? high_odd_q : high_even_q;
  assign tagged_sequence = {word_high, sequence_q};

  // a word whose input deadline has passed never enters: its index is behind in the same
  // frame, or it belongs to the frame before
  assign index_behind    = sequence_q[5:0] < accept_sequence[5:0];
  assign same_frame      = tagged_sequence[7:6] == accept_sequence[7:6];
  assign frame_behind    = tagged_sequence[7:6] == 2'(accept_sequence[7:6] - 2'd1);
  assign too_late        = accept_valid && (index_behind ? same_frame : frame_behind);
  assign full            = count[4];
  assign push            = valid_q && !too_late && !full && !reset && !flush;
  assign late            = valid_q && too_late && !reset && !flush;
  assign overflow        = valid_q && !too_late && full && !reset && !flush;

  // storage in gated entries, written at the free entry whether or not the word is kept
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entry_gen
    logic entry_clock;

    ct_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (valid_q && !full && write_select[entry]),
      .test_enable (scan_enable),
      .gclk        (entry_clock)
    );

    logic [255:0] word;
    logic [7:0]   word_sequence;
    logic         word_empty;

    always_ff @(posedge entry_clock) begin
      word          <= data_q;
      word_sequence <= tagged_sequence;
      word_empty    <= empty_q;
    end

    assign word_store[entry]     = word;
    assign sequence_store[entry] = word_sequence;
    assign empty_store[entry]    = word_empty;
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 5'd1;
      end else if (pop && !push) begin
        count <= count - 5'd1;
      end
    end
  end

  // head tag one cycle behind the read select, head word straight from storage
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (count != 5'd0) && !pop;
    end
  end

  always_comb begin
    read_sequence = '0;
    read_empty    = 1'b0;
    head_word     = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_sequence = read_sequence | (sequence_store[entry] & {8{read_select[entry]}});
      read_empty    = read_empty | (empty_store[entry] & read_select[entry]);
      head_word     = head_word | (word_store[entry] & {256{read_select[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    head_sequence <= read_sequence;
    head_empty    <= read_empty;
  end

endmodule
