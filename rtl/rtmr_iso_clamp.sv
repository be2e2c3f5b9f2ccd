// Output clamps of the FEC domain

module rtmr_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             pass,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // Place one kit AND gate per bit so that the clamp stays an ordinary gate
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sg13g2_and2_1 u_and (
      .A(in[bit_index]),
      .B(pass),
      .X(out[bit_index])
    );
  end

endmodule
