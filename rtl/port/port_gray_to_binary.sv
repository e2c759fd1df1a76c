module port_gray_to_binary #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : bit_gen
    assign binary[bit_index] = ^(gray >> bit_index);
  end

endmodule
