// ============================================================================
// gcdec_cnu_pkg.sv : list entries, bubbles and message formatting
// ============================================================================

package gcdec_cnu_pkg;

  import gcdec_pkg::*;

  localparam logic [15:0] ENTRY_INVALID = {COST_INVALID, 10'd0};

  typedef struct packed {
    logic       valid;
    logic [6:0] sum;
    logic [9:0] symbol;
  } bubble_t;

  // ---------------------------------------------------------------- list entries
  function automatic logic [9:0] entry_symbol(input logic [15:0] entry);
    return entry[9:0];
  endfunction

  function automatic logic [5:0] entry_cost(input logic [15:0] entry);
    return entry[15:10];
  endfunction

  function automatic logic entry_valid(input logic [15:0] entry);
    return entry[15:10] != COST_INVALID;
  endfunction

  // ---------------------------------------------------------------- bubbles
  function automatic bubble_t combine(input logic [15:0] first, input logic [15:0] second,
                                      input logic in_range);
    bubble_t bubble;
    bubble.valid  = in_range & entry_valid(first) & entry_valid(second);
    bubble.sum    = {1'b0, entry_cost(first)} + {1'b0, entry_cost(second)};
    bubble.symbol = entry_symbol(first) ^ entry_symbol(second);
    return bubble;
  endfunction

  function automatic logic [5:0] saturate(input logic [6:0] sum);
    return (sum > {1'b0, COST_LIMIT}) ? COST_LIMIT : sum[5:0];
  endfunction

  // ---------------------------------------------------------------- message word
  // Bit 64 is set when the list has an entry, so that the decision logic need
  // not wait for kappa to tell an empty message.
  function automatic logic [64:0] format_message(input logic [63:0] list,
                                                 input logic [2:0]  count,
                                                 input logic [5:0]  last_cost,
                                                 input logic [1:0]  kappa_offset);
    logic [64:0] message;
    logic [5:0]  base;
    logic [6:0]  spread;

    base = entry_cost(list[15:0]);

    for (int m = 0; m < 4; m++) begin
      message[10*m +: 10] = (3'(m) < count) ? entry_symbol(list[16*m +: 16]) : 10'd0;
    end

    for (int m = 1; m < 4; m++) begin
      message[40 + 6*(m-1) +: 6] = (3'(m) < count) ? entry_cost(list[16*m +: 16]) - base
                                                   : COST_INVALID;
    end

    spread = {1'b0, last_cost} + {5'd0, kappa_offset} - {1'b0, base};
    if (count == 3'd0) begin
      message[63:58] = COST_INVALID;
    end else begin
      message[63:58] = saturate(spread);
    end

    message[64] = count != 3'd0;
    return message;
  endfunction

endpackage
