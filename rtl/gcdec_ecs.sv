// ============================================================================
// gcdec_ecs.sv : elementary check step of the check-node unit
// ============================================================================

module gcdec_ecs
  import gcdec_pkg::*;
  import gcdec_cnu_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  step_next,
  input  logic                  first_next,
  input  logic                  short_list,
  input  logic [63:0]           list_u,
  input  logic [127:0]          list_v,
  output logic [16*ENTRIES-1:0] out_list,
  output logic [2:0]            out_count,
  output logic [5:0]            out_last_cost
);

  localparam int BUBBLES = 4;
  localparam int COLUMNS = 8;

  // ---------------------------------------------------------------- controls
  // The first-step flag is kept twice, once for the selection and once for
  // the register updates, so that neither copy needs a buffer tree on the
  // path into the one-hot choice.
  logic step;
  logic first;
  logic first_update;

  always_ff @(posedge clk) begin
    if (reset) begin
      step         <= 1'b0;
      first        <= 1'b0;
      first_update <= 1'b0;
    end else begin
      step         <= step_next;
      first        <= first_next;
      first_update <= first_next;
    end
  end

  // ---------------------------------------------------------------- state
  logic [3:0]  column  [BUBBLES];
  bubble_t     current [BUBBLES];
  bubble_t     ahead   [BUBBLES];

  logic [15:0] entry [ENTRIES];
  logic [2:0]  count;
  logic [5:0]  last_cost;

  // ---------------------------------------------------------------- operands
  logic [15:0] u [BUBBLES];
  logic [15:0] v [COLUMNS];

  always_comb begin
    for (int i = 0; i < BUBBLES; i++) begin
      u[i] = list_u[16*i +: 16];
    end
    for (int j = 0; j < COLUMNS; j++) begin
      v[j] = list_v[16*j +: 16];
    end
  end

  // ---------------------------------------------------------------- bubble sums
  // Columns 0 and 1 serve the first step of a round, whose operands may have
  // been completed in the cycle before. The sum two columns on is the new
  // successor of a bubble that moves.
  bubble_t     at_zero   [BUBBLES];
  bubble_t     at_one    [BUBBLES];
  bubble_t     at_two_on [BUBBLES];
  logic [3:0]  two_on    [BUBBLES];
  logic [15:0] v_two_on  [BUBBLES];

  always_comb begin
    for (int i = 0; i < BUBBLES; i++) begin
      at_zero[i] = combine(u[i], v[0], 1'b1);
      at_one[i]  = combine(u[i], v[1], 1'b1);
      two_on[i]  = first_update ? 4'd2 : column[i] + 4'd2;
      v_two_on[i] = ENTRY_INVALID;
      for (int j = 2; j < COLUMNS; j++) begin
        if (two_on[i] == 4'(j)) v_two_on[i] = v[j];
      end
      at_two_on[i] = combine(u[i], v_two_on[i], two_on[i] < 4'(COLUMNS));
    end
  end

  // ---------------------------------------------------------------- bubble select
  // On the first step every bubble stands in column 0 and V[0] is common to
  // all sums, so the U costs order the bubbles exactly as their sums would.
  logic [6:0] key  [BUBBLES];
  logic       live [BUBBLES];
  logic       below_or_equal [BUBBLES][BUBBLES];
  logic [BUBBLES-1:0] chosen;

  always_comb begin
    for (int i = 0; i < BUBBLES; i++) begin
      key[i]  = first ? {1'b0, entry_cost(u[i])} : current[i].sum;
      live[i] = first ? (entry_valid(u[i]) & entry_valid(v[0])) : current[i].valid;
    end

    for (int i = 0; i < BUBBLES; i++) begin
      for (int k = 0; k < BUBBLES; k++) begin
        below_or_equal[i][k] = key[i] <= key[k];
      end
    end

    for (int i = 0; i < BUBBLES; i++) begin
      chosen[i] = live[i];
      for (int k = 0; k < BUBBLES; k++) begin
        if (k < i) chosen[i] = chosen[i] & (!live[k] | !below_or_equal[k][i]);
        if (k > i) chosen[i] = chosen[i] & (!live[k] | below_or_equal[i][k]);
      end
    end
  end

  // ---------------------------------------------------------------- duplicate compare
  // Every bubble's symbol is compared with the kept entries before the
  // selection settles, so that only an AND with the one-hot choice remains.
  logic [9:0] candidate_symbol [BUBBLES];
  logic [5:0] candidate_cost   [BUBBLES];
  logic       repeated         [BUBBLES];

  always_comb begin
    for (int i = 0; i < BUBBLES; i++) begin
      candidate_symbol[i] = first ? at_zero[i].symbol : current[i].symbol;
      candidate_cost[i]   = first ? saturate(at_zero[i].sum) : saturate(current[i].sum);
      repeated[i] = 1'b0;
      for (int m = 0; m < ENTRIES - 1; m++) begin
        if (3'(m) < count && entry_symbol(entry[m]) == candidate_symbol[i]) repeated[i] = 1'b1;
      end
      repeated[i] = repeated[i] & !first;
    end
  end

  // ---------------------------------------------------------------- append
  logic       room;
  logic       append;
  logic [9:0] new_symbol;
  logic [5:0] new_cost;

  always_comb begin
    if (first) begin
      room = 1'b1;
    end else if (ENTRIES > 4 && !short_list) begin
      room = count < 3'(ENTRIES);
    end else begin
      room = count < 3'd4;
    end

    append     = 1'b0;
    new_symbol = '0;
    new_cost   = '0;
    for (int i = 0; i < BUBBLES; i++) begin
      append     = append | (chosen[i] & !repeated[i]);
      new_symbol = new_symbol | ({10{chosen[i]}} & candidate_symbol[i]);
      new_cost   = new_cost | ({6{chosen[i]}} & candidate_cost[i]);
    end
    append = append & room;
  end

  // ---------------------------------------------------------------- output list
  // Entries past the count hold cost 63, so the list can be read as an operand.
  // Entry 0 is written on the first step only: a round whose first step keeps
  // nothing has no live bubble in any later step.
  always_ff @(posedge clk) begin
    if (step) begin
      if (first_update) begin
        entry[0] <= append ? {new_cost, new_symbol} : ENTRY_INVALID;
        for (int m = 1; m < ENTRIES; m++) begin
          entry[m] <= ENTRY_INVALID;
        end
        count <= append ? 3'd1 : 3'd0;
      end else if (append) begin
        for (int m = 1; m < ENTRIES; m++) begin
          if (count == 3'(m)) entry[m] <= {new_cost, new_symbol};
        end
        count <= count + 3'd1;
      end

      if (append) last_cost <= new_cost;
    end
  end

  // ---------------------------------------------------------------- bubble advance
  always_ff @(posedge clk) begin
    if (step) begin
      for (int i = 0; i < BUBBLES; i++) begin
        if (first_update) begin
          column[i]  <= chosen[i] ? 4'd1 : 4'd0;
          current[i] <= chosen[i] ? at_one[i] : at_zero[i];
          ahead[i]   <= chosen[i] ? at_two_on[i] : at_one[i];
        end else if (chosen[i]) begin
          column[i]  <= column[i] + 4'd1;
          current[i] <= ahead[i];
          ahead[i]   <= at_two_on[i];
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < ENTRIES; m++) begin
      out_list[16*m +: 16] = entry[m];
    end
  end

  assign out_count     = count;
  assign out_last_cost = last_cost;

endmodule
