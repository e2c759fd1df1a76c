module port_crc32 #(
  parameter int WIDTH = 64
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data_in,
  output logic [31:0]      crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // one shift per data bit, most significant bit first
  function automatic logic [31:0] update(logic [31:0] crc, logic [WIDTH-1:0] data);
    logic feedback;
    for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--) begin
      feedback = crc[31] ^ data[bit_index];
      crc      = {crc[30:0], 1'b0} ^ ({32{feedback}} & POLYNOMIAL);
    end
    return crc;
  endfunction

  assign crc_out = update(crc_in, data_in);

endmodule
