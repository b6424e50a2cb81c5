// ============================================================================
// gcdec_pkg.sv : field arithmetic and code constants
// ============================================================================

package gcdec_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int ENTRY_BITS = 16;
  localparam int ROWS       = 64;
  localparam int CHECKS     = 16;
  localparam int EDGES      = 128;

  localparam logic [5:0] COST_INVALID  = 6'd63;
  localparam logic [5:0] COST_LIMIT    = 6'd62;
  localparam logic [9:0] POSITION_NONE = 10'd1023;

  // ---------------------------------------------------------------- check-node schedule
  localparam int SLOT_CYCLES = 50;
  localparam int CHECK_SPACING = 36;

  // ---------------------------------------------------------------- CTRL fields
  localparam logic [31:0] CTRL_RESET = 32'h0002_6088;

  function automatic logic [3:0] ctrl_max_iter(input logic [31:0] ctrl);
    return (ctrl[3:0] == 4'd0) ? 4'd1 : ctrl[3:0];
  endfunction

  function automatic logic [5:0] ctrl_strong_cost(input logic [31:0] ctrl);
    return ctrl[9:4];
  endfunction

  function automatic logic [5:0] ctrl_absent_cost(input logic [31:0] ctrl);
    return ctrl[15:10];
  endfunction

  function automatic logic [1:0] ctrl_kappa_offset(input logic [31:0] ctrl);
    return ctrl[17:16];
  endfunction

  // ---------------------------------------------------------------- GF(2^10), x^10 + x^3 + 1
  function automatic logic [9:0] gf_mul(input logic [9:0] a, input logic [9:0] b);
    logic [18:0] product;
    product = '0;
    for (int i = 0; i < 10; i++) begin
      if (b[i]) product = product ^ (19'(a) << i);
    end
    for (int i = 18; i >= 10; i--) begin
      if (product[i]) product = product ^ (19'h409 << (i - 10));
    end
    return product[9:0];
  endfunction


  // ---------------------------------------------------------------- outer code structure
  // Row of edge k of check c.
  function automatic logic [5:0] edge_row(input logic [3:0] check, input logic [2:0] position);
    if (!check[3]) return {check[2:0], position};
    return {position, check[2:0]};
  endfunction

  // Other check of the row on edge k of check c
  function automatic logic [3:0] other_check(input logic [3:0] check, input logic [2:0] position);
    if (!check[3]) return {1'b1, position};
    return {1'b0, position};
  endfunction


endpackage
