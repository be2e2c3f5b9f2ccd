// GF(2^8) arithmetic

package rtmr_gf_pkg;

  import rtmr_pkg::FIELD_POLY;

  // Multiply two field elements
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (shifted & {8{b[i]}});
      shifted = {shifted[6:0], 1'b0} ^ (FIELD_POLY[7:0] & {8{shifted[7]}});
    end
    return product;
  endfunction

  // List alpha^0 to alpha^254
  function automatic logic [254:0][7:0] gf_power_table();
    logic [254:0][7:0] powers;
    logic [7:0] power;
    power = 8'h01;
    for (int i = 0; i < 255; i++) begin
      powers[i] = power;
      power = gf_mul(power, 8'h02);
    end
    return powers;
  endfunction

  localparam logic [254:0][7:0] GF_POWERS = gf_power_table();

  // Map every element to its inverse, and 0 to 0
  function automatic logic [255:0][7:0] gf_inverse_table();
    logic [255:0][7:0] inverses;
    logic [7:0] power;
    logic [7:0] inverse_power;
    // Step the inverse by alpha^-1 (8'h8E) as the power steps by alpha
    inverses = '0;
    power = 8'h01;
    inverse_power = 8'h01;
    for (int i = 0; i < 255; i++) begin
      inverses[power] = inverse_power;
      power = gf_mul(power, 8'h02);
      inverse_power = gf_mul(inverse_power, 8'h8E);
    end
    return inverses;
  endfunction

  localparam logic [255:0][7:0] GF_INVERSES = gf_inverse_table();

  // Return alpha^exponent for any exponent of zero or more
  function automatic logic [7:0] gf_alpha_power(input int exponent);
    return GF_POWERS[exponent % 255];
  endfunction

endpackage
