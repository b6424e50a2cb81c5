// ============================================================================
// gcdec_row_decoder.sv : Chase decoding of a row into its candidate list
// ============================================================================

module gcdec_row_decoder
  import gcdec_pkg::*;
  import gcdec_gf_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  output logic         clock_enable,
  input  logic [31:0]  config_slot0,
  input  logic [31:0]  config_slot1,

  // ---------------------------------------------------------------- row from ingest
  input  logic         row_valid,
  input  logic         row_slot,
  input  logic [5:0]   row_index,
  input  logic [9:0]   row_s1,
  input  logic [9:0]   row_s3,
  input  logic [9:0]   row_s5,
  input  logic [29:0]  row_weak_positions,
  input  logic [575:0] row_flags,

  // ---------------------------------------------------------------- candidate list write
  output logic         cand_write_request,
  output logic [6:0]   cand_write_address,
  output logic [63:0]  cand_write_low,
  output logic [63:0]  cand_write_high,
  input  logic         cand_write_grant,

  // ---------------------------------------------------------------- record write
  output logic         record_request,
  output logic         record_slot,
  output logic [5:0]   record_row,
  output logic [45:0]  record_data,
  input  logic         record_grant,

  // ---------------------------------------------------------------- first candidate
  output logic         first_valid,
  output logic         first_slot,
  output logic [5:0]   first_row,
  output logic         first_present,
  output logic [9:0]   first_symbol
);

  // ---------------------------------------------------------------- row schedule
  // phase[k] is high in the k-th cycle after a row is taken. Pattern t enters
  // the pipeline in cycle t + 1 and leaves it in cycle t + 8, the list is
  // complete after cycle 15 and the record after cycle 17. Rows come at least
  // nine cycles apart, so two rows overlap in the pipeline and every per-row
  // register below is copied forward before the next row overwrites it.
  logic [17:0] phase;

  always_ff @(posedge clk) begin
    if (reset) phase <= '0;
    else       phase <= {phase[16:0], row_valid};
  end

  // ---------------------------------------------------------------- row capture
  logic         capture_slot;
  logic [5:0]   capture_row;
  logic [9:0]   capture_s1;
  logic [9:0]   capture_s3;
  logic [9:0]   capture_s5;
  logic [9:0]   capture_low [3];
  logic [9:0]   capture_high [3];
  logic [2:0]   capture_present;
  logic [5:0]   capture_strong_cost;
  logic [575:0] capture_flags;
  logic         capture_load;
  logic         capture_clk;

  // row_valid requests the unit clock itself
  assign capture_load = row_valid;

  gcdec_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_slot        <= row_slot;
    capture_row         <= row_index;
    capture_s1          <= row_s1;
    capture_s3          <= row_s3;
    capture_s5          <= row_s5;
    capture_strong_cost <= ctrl_strong_cost(row_slot ? config_slot1 : config_slot0);
    capture_flags       <= row_flags;
    for (int i = 0; i < 3; i++) begin
      capture_low[i]     <= GF_ALPHA_LOW[10*row_weak_positions[10*i +: 5] +: 10];
      capture_high[i]    <= GF_ALPHA_HIGH[10*row_weak_positions[10*i+5 +: 5] +: 10];
      capture_present[i] <= row_weak_positions[10*i +: 10] != POSITION_NONE;
    end
  end

  // ---------------------------------------------------------------- test position powers
  // alpha^p, alpha^3p and alpha^5p of p0, p1 and p2, one position a cycle,
  // with alpha^p = alpha^(p mod 32) alpha^(32 (p div 32)) from the capture.
  logic [9:0] power_base;
  logic [1:0] power_index;
  logic [9:0] power1 [3];
  logic [2:0][9:0] power3;
  logic [2:0][9:0] power5;
  logic [1:0] power_select;
  logic [9:0] power_cube;
  logic [9:0] power_fifth;

  assign power_select = phase[0] ? 2'd0 : phase[1] ? 2'd1 : 2'd2;

  always_ff @(posedge clk) begin
    power_base  <= gf_mul(capture_low[power_select], capture_high[power_select]);
    power_index <= power_select;
  end

  assign power_cube  = gf_mul(gf_linear(GF_SQUARE, power_base), power_base);
  assign power_fifth = gf_mul(gf_linear(GF_POWER4, power_base), power_base);

  // one gate per test position
  for (genvar i = 0; i < 3; i++) begin : gen_power
    logic power_load;
    logic power_clk;

    assign power_load = clock_enable & (phase[1] | phase[2] | phase[3]) & (power_index == 2'(i));

    gcdec_clock_gate u_gate_power (
      .clk         (clk),
      .enable      (power_load),
      .test_enable (scan_en),
      .gated_clk   (power_clk)
    );

    always_ff @(posedge power_clk) begin
      power1[i] <= power_base;
      power3[i] <= power_cube;
      power5[i] <= power_fifth;
    end
  end

  // ---------------------------------------------------------------- P1: pattern syndromes
  logic [2:0] issue_pattern;
  logic [9:0] pattern_add1;
  logic [9:0] pattern_add3;
  logic [9:0] pattern_add5;
  logic [9:0] pattern_s1;

  always_comb begin
    issue_pattern = '0;
    for (int t = 0; t < 8; t++) begin
      if (phase[t+1]) issue_pattern = issue_pattern | 3'(t);
    end
    pattern_add1 = '0;
    pattern_add3 = '0;
    pattern_add5 = '0;
    for (int i = 0; i < 3; i++) begin
      if (issue_pattern[i]) begin
        pattern_add1 = pattern_add1 ^ power1[i];
        pattern_add3 = pattern_add3 ^ power3[i];
        pattern_add5 = pattern_add5 ^ power5[i];
      end
    end
    pattern_s1 = capture_s1 ^ pattern_add1;
  end

  logic [2:0] p2_pattern;
  logic       p2_allowed;
  logic [9:0] p2_s1;
  logic [9:0] p2_s3;
  logic [9:0] p2_s5;
  logic [9:0] p2_cube;

  always_ff @(posedge clk) begin
    p2_pattern <= issue_pattern;
    p2_allowed <= (issue_pattern & ~capture_present) == 3'b000;
    p2_s1      <= pattern_s1;
    p2_s3      <= capture_s3 ^ pattern_add3;
    p2_s5      <= capture_s5 ^ pattern_add5;
    p2_cube    <= gf_mul(gf_linear(GF_SQUARE, pattern_s1), pattern_s1);
  end

  // ---------------------------------------------------------------- P2, P3: S1^255
  // S1^-3 = S1^1020 = (S1^255)^4, with S1^255 from the chain x^3, x^15, x^255.
  logic [2:0] p3_pattern;
  logic       p3_allowed;
  logic [9:0] p3_s1;
  logic [9:0] p3_s3;
  logic [9:0] p3_s5;
  logic [9:0] p3_power15;

  always_ff @(posedge clk) begin
    p3_pattern <= p2_pattern;
    p3_allowed <= p2_allowed;
    p3_s1      <= p2_s1;
    p3_s3      <= p2_s3;
    p3_s5      <= p2_s5;
    p3_power15 <= gf_mul(gf_linear(GF_POWER4, p2_cube), p2_cube);
  end

  logic [2:0] p4_pattern;
  logic       p4_allowed;
  logic [9:0] p4_s1;
  logic [9:0] p4_s3;
  logic [9:0] p4_s5;
  logic [9:0] p4_power255;

  always_ff @(posedge clk) begin
    p4_pattern  <= p3_pattern;
    p4_allowed  <= p3_allowed;
    p4_s1       <= p3_s1;
    p4_s3       <= p3_s3;
    p4_s5       <= p3_s5;
    p4_power255 <= gf_mul(gf_linear(GF_POWER16, p3_power15), p3_power15);
  end

  // ---------------------------------------------------------------- P4: quadratic
  // X = S1 z with z^2 + z = 1 + S3 / S1^3. With S1 = 0 the product S1 z is 0,
  // which gives the empty outcome when S3 is also 0.
  logic [9:0] quadratic_c;
  logic [2:0] p5_pattern;
  logic       p5_allowed;
  logic       p5_fail;
  logic [9:0] p5_s1;
  logic [9:0] p5_s5;
  logic [9:0] p5_root;

  assign quadratic_c = gf_mul(p4_s3, gf_linear(GF_POWER4, p4_power255)) ^ 10'd1;

  always_ff @(posedge clk) begin
    p5_pattern <= p4_pattern;
    p5_allowed <= p4_allowed;
    p5_fail    <= (p4_s1 == 10'd0) ? (p4_s3 != 10'd0) : ^(quadratic_c & GF_TRACE_MASK);
    p5_s1      <= p4_s1;
    p5_s5      <= p4_s5;
    p5_root    <= gf_linear(GF_QUADRATIC_ROOT, quadratic_c);
  end

  // ---------------------------------------------------------------- P5: error locators
  logic [2:0] p6_pattern;
  logic       p6_allowed;
  logic       p6_fail;
  logic [9:0] p6_s5;
  logic [9:0] p6_locator1;
  logic [9:0] p6_locator2;
  logic [9:0] locator;

  assign locator = gf_mul(p5_s1, p5_root);

  always_ff @(posedge clk) begin
    p6_pattern  <= p5_pattern;
    p6_allowed  <= p5_allowed;
    p6_fail     <= p5_fail;
    p6_s5       <= p5_s5;
    p6_locator1 <= locator;
    p6_locator2 <= locator ^ p5_s1;
  end

  // ---------------------------------------------------------------- cost context
  // The row's flags, strong cost and test positions are copied after cycle 5
  // and serve P6 and P7 in cycles 6 to 14, while the capture registers take
  // the next row.
  logic         cost_slot;
  logic [5:0]   cost_row;
  logic [5:0]   cost_strong_cost;
  logic [2:0]   cost_present;
  logic [9:0]   cost_power1 [3];
  logic [575:0] cost_flags;
  logic         cost_load;
  logic         cost_clk;

  assign cost_load = clock_enable & phase[5];

  gcdec_clock_gate u_gate_cost (
    .clk         (clk),
    .enable      (cost_load),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    cost_slot        <= capture_slot;
    cost_row         <= capture_row;
    cost_strong_cost <= capture_strong_cost;
    cost_present     <= capture_present;
    cost_power1      <= power1;
    cost_flags       <= capture_flags;
  end

  // Flags indexed by the field element alpha^j instead of the position j.
  logic [1023:0] flag_of_element;

  always_comb begin
    flag_of_element = '0;
    for (int j = 0; j < 576; j++) begin
      flag_of_element[GF_ROW_ELEMENT[10*j +: 10]] = cost_flags[j];
    end
  end

  // ---------------------------------------------------------------- P6: flags, matches and symbol
  logic [2:0] match1;
  logic [2:0] match2;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      match1[i] = cost_present[i] & (p6_locator1 == cost_power1[i]);
      match2[i] = cost_present[i] & (p6_locator2 == cost_power1[i]);
    end
  end

  logic [2:0] p7_pattern;
  logic       p7_keep;
  logic       p7_flag1;
  logic       p7_flag2;
  logic [2:0] p7_match1;
  logic [2:0] p7_match2;
  logic [9:0] p7_symbol;
  logic [9:0] p7_locator1;
  logic [9:0] p7_locator2;

  always_ff @(posedge clk) begin
    p7_pattern  <= p6_pattern;
    p7_keep     <= p6_allowed & ~p6_fail
                 & ((p6_locator1 == 10'd0) | GF_ROW_RANGE[p6_locator1])
                 & ((p6_locator2 == 10'd0) | GF_ROW_RANGE[p6_locator2]);
    p7_flag1    <= flag_of_element[p6_locator1];
    p7_flag2    <= flag_of_element[p6_locator2];
    p7_match1   <= match1;
    p7_match2   <= match2;
    p7_symbol   <= p6_s5
                 ^ gf_mul(gf_linear(GF_POWER4, p6_locator1), p6_locator1)
                 ^ gf_mul(gf_linear(GF_POWER4, p6_locator2), p6_locator2);
    p7_locator1 <= p6_locator1;
    p7_locator2 <= p6_locator2;
  end

  // ---------------------------------------------------------------- P7: cost
  logic [2:0] flip_mask;
  logic       stored1;
  logic       stored2;
  logic [7:0] cost_sum;

  always_comb begin
    flip_mask = p7_pattern ^ p7_match1 ^ p7_match2;
    stored1   = (p7_locator1 != 10'd0) & (p7_match1 == 3'b000);
    stored2   = (p7_locator2 != 10'd0) & (p7_match2 == 3'b000);
    cost_sum  = 8'(flip_mask[0]) + 8'(flip_mask[1]) + 8'(flip_mask[2])
              + (stored1 ? (p7_flag1 ? 8'd1 : {2'b00, cost_strong_cost}) : 8'd0)
              + (stored2 ? (p7_flag2 ? 8'd1 : {2'b00, cost_strong_cost}) : 8'd0);
  end

  logic       p8_keep;
  logic [5:0] p8_cost;
  logic [9:0] p8_symbol;
  logic [2:0] p8_mask;
  logic [1:0] p8_stored;
  logic [9:0] p8_locator1;
  logic [9:0] p8_locator2;

  always_ff @(posedge clk) begin
    p8_keep     <= p7_keep;
    p8_cost     <= (cost_sum > 8'd62) ? COST_LIMIT : cost_sum[5:0];
    p8_symbol   <= p7_symbol;
    p8_mask     <= flip_mask;
    p8_stored   <= {stored2, stored1};
    p8_locator1 <= p7_locator1;
    p8_locator2 <= p7_locator2;
  end

  // ---------------------------------------------------------------- P8: sorted insertion
  // The list keeps ascending cost with ties in pattern order and one entry a
  // symbol. A candidate that repeats a listed symbol at a lower cost takes its
  // place, otherwise it is dropped. Eight patterns never overflow the list.
  logic [5:0] list_cost   [8];
  logic [9:0] list_symbol [8];
  logic [2:0] head_mask;
  logic [1:0] head_stored;
  logic [9:0] head_locator1;
  logic [9:0] head_locator2;

  logic       insert_active;
  logic       insert_first;
  logic       insert_last;
  logic [5:0] base_cost   [8];
  logic [9:0] base_symbol [8];
  logic [7:0] ahead;
  logic [7:0] same;
  logic [7:0] insert_at;
  logic [7:0] removal;
  logic [7:0] removed_from;
  logic       drop;
  logic [5:0] next_cost   [8];
  logic [9:0] next_symbol [8];

  assign insert_active = |phase[15:8];
  assign insert_first  = phase[8];
  assign insert_last   = phase[15];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      base_cost[j]   = insert_first ? COST_INVALID : list_cost[j];
      base_symbol[j] = insert_first ? 10'd0 : list_symbol[j];
      ahead[j]       = base_cost[j] <= p8_cost;
      same[j]        = (base_cost[j] != COST_INVALID) & (base_symbol[j] == p8_symbol);
    end
    drop      = ~p8_keep | |(same & ahead);
    insert_at = ~ahead & {ahead[6:0], 1'b1};

    // Entries after the insertion point move down by one, up to the removed
    // duplicate or else to the end.
    removal   = same & ~ahead;
    for (int j = 0; j < 8; j++) begin
      removed_from[j] = ~|removal | |(removal & (8'hff << j));
    end

    next_cost[0]   = (!drop && insert_at[0]) ? p8_cost : base_cost[0];
    next_symbol[0] = (!drop && insert_at[0]) ? p8_symbol : base_symbol[0];
    for (int j = 1; j < 8; j++) begin
      next_cost[j]   = base_cost[j];
      next_symbol[j] = base_symbol[j];
      if (!drop && insert_at[j]) begin
        next_cost[j]   = p8_cost;
        next_symbol[j] = p8_symbol;
      end else if (!drop && !ahead[j] && removed_from[j]) begin
        next_cost[j]   = base_cost[j-1];
        next_symbol[j] = base_symbol[j-1];
      end
    end
  end

  // ---------------------------------------------------------------- list clock gate
  logic list_load;
  logic list_clk;

  assign list_load = clock_enable & insert_active;

  gcdec_clock_gate u_gate_list (
    .clk         (clk),
    .enable      (list_load),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    list_cost   <= next_cost;
    list_symbol <= next_symbol;
  end

  // The head registers stay on the unit clock, because their load condition
  // runs through the insertion compares and is kept off the gate enables.
  always_ff @(posedge clk) begin
    if (insert_active) begin
      if (!drop && insert_at[0]) begin
        head_mask     <= p8_mask;
        head_stored   <= p8_stored;
        head_locator1 <= p8_locator1;
        head_locator2 <= p8_locator2;
      end else if (insert_first) begin
        head_mask     <= 3'b000;
        head_stored   <= 2'b00;
        head_locator1 <= 10'd0;
        head_locator2 <= 10'd0;
      end
    end
  end

  // ---------------------------------------------------------------- list context
  logic       list_slot;
  logic [5:0] list_row;

  always_ff @(posedge clk) begin
    if (phase[7]) begin
      list_slot <= cost_slot;
      list_row  <= cost_row;
    end
  end

  // ---------------------------------------------------------------- candidate write and first candidate
  always_ff @(posedge clk) begin
    if (reset) begin
      cand_write_request <= 1'b0;
      first_valid        <= 1'b0;
    end else begin
      first_valid <= insert_last;
      if (insert_last) begin
        cand_write_request <= 1'b1;
      end else if (cand_write_grant) begin
        cand_write_request <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- list result clock gate
  logic list_result_load;
  logic list_result_clk;

  assign list_result_load = clock_enable & insert_last;

  gcdec_clock_gate u_gate_list_result (
    .clk         (clk),
    .enable      (list_result_load),
    .test_enable (scan_en),
    .gated_clk   (list_result_clk)
  );

  always_ff @(posedge list_result_clk) begin
    cand_write_address <= {list_slot, list_row};
    for (int m = 0; m < 4; m++) begin
      cand_write_low[16*m +: 16]  <= {next_cost[m], next_symbol[m]};
      cand_write_high[16*m +: 16] <= {next_cost[m+4], next_symbol[m+4]};
    end
    first_slot    <= list_slot;
    first_row     <= list_row;
    first_present <= next_cost[0] != COST_INVALID;
    first_symbol  <= next_symbol[0];
  end

  // ---------------------------------------------------------------- record of entry 0
  // One position ROM serves both stored locators, in cycles 16 and 17.
  logic       record_stage_slot;
  logic [5:0] record_stage_row;
  logic [2:0] record_stage_mask;
  logic [1:0] record_stage_stored;
  logic [5:0] record_stage_cost;
  logic [9:0] record_stage_locator1;
  logic [9:0] record_stage_locator2;
  logic [9:0] locator_position;
  logic [9:0] position1;
  logic [9:0] position_low;
  logic [9:0] position_high;

  always_ff @(posedge list_result_clk) begin
    record_stage_slot <= list_slot;
    record_stage_row  <= list_row;
    record_stage_cost <= next_cost[0];
    if (!drop && insert_at[0]) begin
      record_stage_mask     <= p8_mask;
      record_stage_stored   <= p8_stored;
      record_stage_locator1 <= p8_locator1;
      record_stage_locator2 <= p8_locator2;
    end else begin
      record_stage_mask     <= head_mask;
      record_stage_stored   <= head_stored;
      record_stage_locator1 <= head_locator1;
      record_stage_locator2 <= head_locator2;
    end
  end

  gcdec_gf_position u_position (
    .element  (phase[16] ? record_stage_locator1 : record_stage_locator2),
    .position (locator_position)
  );

  // ---------------------------------------------------------------- position clock gate
  logic position_load;
  logic position_clk;

  assign position_load = clock_enable & phase[16];

  gcdec_clock_gate u_gate_position (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    position1 <= record_stage_stored[0] ? locator_position : POSITION_NONE;
  end

  always_comb begin
    position_low  = position1;
    position_high = record_stage_stored[1] ? locator_position : POSITION_NONE;
    if (position_high < position_low) begin
      position_low  = position_high;
      position_high = position1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_request <= 1'b0;
    end else if (phase[17]) begin
      record_request <= 1'b1;
    end else if (record_grant) begin
      record_request <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- record clock gate
  logic record_load;
  logic record_clk;

  assign record_load = clock_enable & phase[17];

  gcdec_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_slot <= record_stage_slot;
    record_row  <= record_stage_row;
    record_data <= {7'd0, record_stage_cost, POSITION_NONE, position_high, position_low, record_stage_mask};
  end

  // ---------------------------------------------------------------- clock request
  assign clock_enable = reset | row_valid | (|phase) | cand_write_request | record_request | first_valid;

  // ---------------------------------------------------------------- schedule checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(row_valid && |phase[7:0]))
        else $error("rows less than nine cycles apart");
      assert (!(insert_last && cand_write_request && !cand_write_grant))
        else $error("candidate write of the previous row still waiting");
      assert (!(phase[17] && record_request && !record_grant))
        else $error("record write of the previous row still waiting");
    end
  end

endmodule
