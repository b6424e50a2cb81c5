// ============================================================================
// gcdec_redecode_pkg.sv : field constants of the re-decode unit
// ============================================================================

package gcdec_redecode_pkg;

  typedef logic [9:0][9:0] basis_t;

  // ---------------------------------------------------------------- powers of alpha
  function automatic logic [9:0] times_alpha(input logic [9:0] value);
    return {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
  endfunction

  function automatic logic [9:0] alpha_power(input int exponent);
    logic [9:0] value;
    value = 10'd1;
    for (int step = 0; step < exponent % 1023; step++) begin
      value = times_alpha(value);
    end
    return value;
  endfunction

  // ---------------------------------------------------------------- squaring
  // Squaring is linear over GF(2), so it is built from the images of the basis
  // to keep synthesis from laying out a full multiplier.
  function automatic basis_t square_basis();
    basis_t images;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      images[bit_index] = alpha_power(2 * bit_index);
    end
    return images;
  endfunction

  localparam basis_t SQUARE_BASIS = square_basis();

  function automatic logic [9:0] square(input logic [9:0] value);
    logic [9:0] result;
    result = '0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (value[bit_index]) result = result ^ SQUARE_BASIS[bit_index];
    end
    return result;
  endfunction

endpackage
