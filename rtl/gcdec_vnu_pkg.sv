// ============================================================================
// gcdec_vnu_pkg.sv : field scaling and sorting helpers of the outer decoder
// ============================================================================

package gcdec_vnu_pkg;

  typedef logic [9:0][9:0] scale_rows_t;

  // ---------------------------------------------------------------- GF(2^10) scaling
  // Row i holds coefficient * alpha^i, so a product is the XOR of the rows that
  // the symbol's bits select. Every product by the same coefficient shares the
  // rows, which keeps the reduction out of each multiplier.
  function automatic scale_rows_t scale_rows(input logic [9:0] coefficient);
    scale_rows_t rows;
    rows[0] = coefficient;
    for (int i = 1; i < 10; i++) begin
      rows[i] = {rows[i-1][8:0], 1'b0} ^ (rows[i-1][9] ? 10'h009 : 10'h000);
    end
    return rows;
  endfunction

  function automatic logic [9:0] scale(input scale_rows_t rows, input logic [9:0] symbol);
    logic [9:0] product;
    product = '0;
    for (int i = 0; i < 10; i++) begin
      if (symbol[i]) product = product ^ rows[i];
    end
    return product;
  endfunction

  // ---------------------------------------------------------------- ranking
  // Bit of the pair (j, i), j < i, in a packed triangle of comparisons.
  function automatic int pair_index(input int j, input int i);
    return i * (i - 1) / 2 + j;
  endfunction

  // Ones in a 12-bit vector, summed as a tree of full adders.
  function automatic logic [3:0] count_ones(input logic [11:0] bits);
    logic [1:0] group [4];
    logic [2:0] half  [2];
    for (int g = 0; g < 4; g++) begin
      group[g] = {1'b0, bits[3*g]} + {1'b0, bits[3*g+1]} + {1'b0, bits[3*g+2]};
    end
    half[0] = {1'b0, group[0]} + {1'b0, group[1]};
    half[1] = {1'b0, group[2]} + {1'b0, group[3]};
    return {1'b0, half[0]} + {1'b0, half[1]};
  endfunction

endpackage
