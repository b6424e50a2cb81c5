// ============================================================================
// gcdec_output_correct.sv : record flips applied to one output beat
// ============================================================================

module gcdec_output_correct (
  input  logic [63:0] hard,
  input  logic [63:0] rel,
  input  logic [3:0]  beat,             // beat of the row, 0 to 8
  input  logic [2:0]  weak_before,      // weak bits in earlier beats of the row, thermometer
  input  logic        apply,            // record applies (no framing error)
  input  logic        zero,             // beat was not received
  input  logic [32:0] record,           // mask and stored positions
  output logic [63:0] data,
  output logic [2:0]  weak_after,       // weak bits up to this beat, thermometer
  output logic [2:0]  weak_flips,
  output logic [1:0]  strong_flips
);

  // ---------------------------------------------------------------- saturating counts
  // Counts of weak bits saturate at three and are kept as thermometers
  // ({at least 3, at least 2, at least 1}), which join in one AND-OR level.
  function automatic logic [2:0] join_counts(input logic [2:0] low, input logic [2:0] high);
    logic [2:0] joined;
    joined[0] = low[0] | high[0];
    joined[1] = low[1] | high[1] | (low[0] & high[0]);
    joined[2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
    return joined;
  endfunction

  // Mask shifted down by a count: bit i then selects the (i + 1)-th weak bit
  // after that many have passed.
  function automatic logic [2:0] shift_mask(input logic [2:0] mask, input logic [2:0] count);
    logic [2:0] shifted;
    shifted[0] = count[2] ? 1'b0 : count[1] ? mask[2] : count[0] ? mask[1] : mask[0];
    shifted[1] = count[1] ? 1'b0 : count[0] ? mask[2] : mask[1];
    shifted[2] = count[0] ? 1'b0 : mask[2];
    return shifted;
  endfunction

  function automatic logic mask_selects(input logic [2:0] mask, input logic [2:0] count);
    return count[2] ? 1'b0 : count[1] ? mask[2] : count[0] ? mask[1] : mask[0];
  endfunction

  // ---------------------------------------------------------------- record fields
  logic [2:0] mask;
  logic [9:0] position [3];

  assign mask        = apply ? record[2:0] : 3'b000;
  assign position[0] = record[12:3];
  assign position[1] = record[22:13];
  assign position[2] = record[32:23];

  // ---------------------------------------------------------------- weak counts in the beat
  // Eight groups of eight bits: an inclusive prefix inside each group, then
  // an exclusive prefix over the group totals.
  logic [2:0] local_count [8][8];
  logic [2:0] group_before [8];
  logic [2:0] beat_count;

  always_comb begin
    logic [2:0] group_total [8];
    logic [2:0] group_scan  [8];

    for (int group = 0; group < 8; group++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        local_count[group][bit_index] = {2'b00, rel[8 * group + bit_index]};
      end
      for (int span = 1; span < 8; span = span * 2) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          if ((bit_index & span) != 0) begin
            local_count[group][bit_index] = join_counts(
                local_count[group][(bit_index & ~(span - 1)) - 1], local_count[group][bit_index]);
          end
        end
      end
      group_total[group] = local_count[group][7];
    end

    for (int group = 0; group < 8; group++) begin
      group_scan[group] = group_total[group];
    end
    for (int span = 1; span < 8; span = span * 2) begin
      for (int group = 0; group < 8; group++) begin
        if ((group & span) != 0) begin
          group_scan[group] = join_counts(group_scan[(group & ~(span - 1)) - 1], group_scan[group]);
        end
      end
    end

    group_before[0] = 3'b000;
    for (int group = 1; group < 8; group++) begin
      group_before[group] = group_scan[group - 1];
    end
    beat_count = group_scan[7];
  end

  // ---------------------------------------------------------------- test position flips
  logic [2:0]  row_weak_before;
  logic [2:0]  beat_mask;
  logic [63:0] mask_flip;

  assign row_weak_before = (beat == 4'd0) ? 3'b000 : weak_before;
  assign beat_mask       = shift_mask(mask, row_weak_before);
  assign weak_after      = join_counts(row_weak_before, beat_count);

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      logic [2:0] group_mask;
      group_mask = shift_mask(beat_mask, group_before[group]);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        logic [2:0] earlier;
        earlier = (bit_index == 0) ? 3'b000 : local_count[group][bit_index - 1];
        mask_flip[8 * group + bit_index] = rel[8 * group + bit_index]
                                           & mask_selects(group_mask, earlier);
      end
    end
  end

  // ---------------------------------------------------------------- stored position flips
  logic [2:0]  stored_hit;
  logic [2:0]  stored_weak;
  logic [63:0] stored_flip;

  always_comb begin
    stored_flip = '0;
    for (int index = 0; index < 3; index++) begin
      stored_hit[index]  = apply && position[index][9:6] == beat;
      stored_weak[index] = rel[position[index][5:0]];
      if (stored_hit[index]) stored_flip[position[index][5:0]] = 1'b1;
    end
  end

  // ---------------------------------------------------------------- beat and flip counts
  logic [2:0] mask_applied;

  assign mask_applied = beat_mask & beat_count;
  assign data         = zero ? 64'd0 : hard ^ mask_flip ^ stored_flip;
  assign weak_flips   = 3'(mask_applied[0]) + 3'(mask_applied[1]) + 3'(mask_applied[2])
                      + 3'(stored_hit[0] & stored_weak[0]) + 3'(stored_hit[1] & stored_weak[1])
                      + 3'(stored_hit[2] & stored_weak[2]);
  assign strong_flips = 2'(stored_hit[0] & !stored_weak[0]) + 2'(stored_hit[1] & !stored_weak[1])
                      + 2'(stored_hit[2] & !stored_weak[2]);

endmodule
