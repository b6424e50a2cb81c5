// ============================================================================
// gcdec_ingest.sv : input port, framing, row syndromes and buffer writes
// ============================================================================

module gcdec_ingest
  import gcdec_pkg::*;
  import gcdec_gf_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  output logic         clock_enable,

  // ---------------------------------------------------------------- input port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [7:0]   in_id,
  input  logic [63:0]  in_hard,
  input  logic [63:0]  in_rel,
  input  logic [31:0]  ctrl_value,

  // ---------------------------------------------------------------- slot ownership
  input  logic [1:0]   slot_free,
  input  logic         output_active,
  input  logic         output_slot,
  input  logic [6:0]   output_rows_done,

  // ---------------------------------------------------------------- codeword buffer
  output logic         buffer_write,
  output logic [10:0]  buffer_write_address,
  output logic [63:0]  buffer_write_hard,
  output logic [63:0]  buffer_write_rel,
  output logic         summary_request,
  output logic [10:0]  summary_address,
  output logic [63:0]  summary_data,
  input  logic         summary_grant,

  // ---------------------------------------------------------------- row decoder
  output logic         row_valid,
  output logic         row_slot,
  output logic [5:0]   row_index,
  output logic [9:0]   row_s1,
  output logic [9:0]   row_s3,
  output logic [9:0]   row_s5,
  output logic [29:0]  row_weak_positions,
  output logic [575:0] row_flags,

  // ---------------------------------------------------------------- outer control
  output logic         codeword_start,
  output logic         codeword_start_slot,
  output logic [7:0]   codeword_start_id,
  output logic [31:0]  codeword_start_config,
  output logic         codeword_end,
  output logic         codeword_end_slot,
  output logic [9:0]   codeword_end_beats,
  output logic         codeword_end_framing_error
);

  // ---------------------------------------------------------------- weak position lists
  // A list packs {count, third, second, first} with 6-bit positions; count
  // saturates at 3 and positions beyond it are undefined.
  function automatic logic [19:0] weak_of_pair(input logic [1:0] bits);
    case (bits)
      2'b01:   return {2'd1, 6'd0, 6'd0, 6'd0};
      2'b10:   return {2'd1, 6'd0, 6'd0, 6'd1};
      2'b11:   return {2'd2, 6'd0, 6'd1, 6'd0};
      default: return '0;
    endcase
  endfunction

  // Joins a list with the list of the bits above it (offset already added).
  function automatic logic [19:0] weak_join(input logic [19:0] low, input logic [19:0] high);
    logic [1:0] count;
    logic [2:0] total;
    logic [17:0] positions;
    total = {1'b0, low[19:18]} + {1'b0, high[19:18]};
    count = (total > 3'd3) ? 2'd3 : total[1:0];
    case (low[19:18])
      2'd0:    positions = high[17:0];
      2'd1:    positions = {high[11:0], low[5:0]};
      2'd2:    positions = {high[5:0], low[11:0]};
      default: positions = low[17:0];
    endcase
    return {count, positions};
  endfunction

  function automatic logic [19:0] weak_offset(input logic [19:0] list, input logic [5:0] offset);
    return {list[19:18], list[17:12] | offset, list[11:6] | offset, list[5:0] | offset};
  endfunction

  // Sum of the lane constants of the set bits of a beat.
  function automatic logic [9:0] lane_sum(input logic [63:0] bits, input logic [639:0] lanes);
    logic [9:0] sum;
    sum = '0;
    for (int k = 0; k < 64; k++) begin
      if (bits[k]) sum = sum ^ lanes[10*k +: 10];
    end
    return sum;
  endfunction

  // ---------------------------------------------------------------- input buffer
  // A head register and a skid register behind the registered ready, so that
  // a beat offered while ready is high is taken even when the unit stalls in
  // that cycle. The head always holds the older beat. Each beat carries CTRL
  // as it stood at the beat's transfer, because a first beat can wait here
  // for its slot row long after software has moved on to the next codeword.
  logic        head_valid;
  logic        head_first;
  logic [7:0]  head_id;
  logic [31:0] head_config;
  logic [63:0] head_hard;
  logic [63:0] head_rel;
  logic        skid_valid;
  logic        skid_first;
  logic [7:0]  skid_id;
  logic [31:0] skid_config;
  logic [63:0] skid_hard;
  logic [63:0] skid_rel;
  logic        in_ready_register;

  logic        push;
  logic        take;
  logic        head_load;
  logic        skid_load;
  logic        skid_valid_next;

  assign in_ready        = in_ready_register & ~reset;
  assign push            = in_valid & in_ready;
  assign head_load       = take ? (skid_valid | push) : (push & ~head_valid);
  assign skid_load       = push & head_valid & ~take;
  assign skid_valid_next = skid_load | (skid_valid & ~take);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid        <= 1'b0;
      skid_valid        <= 1'b0;
      in_ready_register <= 1'b1;
    end else begin
      head_valid        <= head_load | (head_valid & ~take);
      skid_valid        <= skid_valid_next;
      in_ready_register <= ~skid_valid_next;
    end
  end

  // ---------------------------------------------------------------- input buffer clock gates
  // push contains in_valid, a term of clock_enable.
  logic head_clock_load;
  logic head_clk;
  logic skid_clk;

  assign head_clock_load = clock_enable & head_load;

  gcdec_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_clock_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  gcdec_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_first  <= skid_valid ? skid_first : in_first;
    head_id     <= skid_valid ? skid_id : in_id;
    head_config <= skid_valid ? skid_config : ctrl_value;
    head_hard   <= skid_valid ? skid_hard : in_hard;
    head_rel    <= skid_valid ? skid_rel : in_rel;
  end

  always_ff @(posedge skid_clk) begin
    skid_first  <= in_first;
    skid_id     <= in_id;
    skid_config <= ctrl_value;
    skid_hard   <= in_hard;
    skid_rel    <= in_rel;
  end

  // ---------------------------------------------------------------- framing
  logic        codeword_open;
  logic        codeword_marked;
  logic        current_slot;
  logic        next_slot;
  logic [9:0]  beat_count;
  logic [5:0]  row_count;
  logic [3:0]  beat_in_row;

  logic        cut;
  logic        target_slot;
  logic [5:0]  target_row;
  logic        row_held;
  logic        slot_ready;
  logic        row_complete;
  logic        codeword_complete;

  // Slot and output state are used one cycle late, which can only hold a row
  // a cycle longer than needed.
  logic [1:0]  slot_free_seen;
  logic        output_active_seen;
  logic        output_slot_seen;
  logic [6:0]  output_rows_done_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free_seen     <= 2'b00;
      output_active_seen <= 1'b0;
    end else begin
      slot_free_seen     <= slot_free;
      output_active_seen <= output_active;
    end
    output_slot_seen      <= output_slot;
    output_rows_done_seen <= output_rows_done;
  end

  // A first beat that meets an open codeword closes it in one cycle and is
  // taken in the next, so that the two events reach the outer control in order.
  // The last beat of a row waits while the previous summary word does.
  assign cut               = head_valid & head_first & codeword_open;
  assign target_slot       = codeword_open ? current_slot : next_slot;
  assign target_row        = codeword_open ? row_count : 6'd0;
  assign row_held          = output_active_seen & (output_slot_seen == target_slot)
                           & (output_rows_done_seen <= {1'b0, target_row});
  assign slot_ready        = codeword_open | slot_free_seen[next_slot];
  assign row_complete      = codeword_open & (beat_in_row == 4'd8);
  assign codeword_complete = codeword_open & (beat_count == 10'd575);
  assign take              = head_valid & ~cut & slot_ready & ~row_held & ~(row_complete & summary_request);

  always_ff @(posedge clk) begin
    if (reset) begin
      codeword_open <= 1'b0;
      next_slot     <= 1'b0;
    end else if (cut) begin
      codeword_open <= 1'b0;
    end else if (take) begin
      codeword_open <= ~codeword_complete;
      if (!codeword_open) next_slot <= ~next_slot;
    end
  end

  // ---------------------------------------------------------------- framing clock gates
  logic count_load;
  logic count_clk;
  logic codeword_start_load;
  logic codeword_start_clk;
  logic codeword_end_load;
  logic codeword_end_clk;

  assign count_load          = clock_enable & (reset | take);
  assign codeword_start_load = clock_enable & take & !codeword_open;
  assign codeword_end_load   = clock_enable & (cut | (take & codeword_complete));

  gcdec_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  gcdec_clock_gate u_gate_codeword_start (
    .clk         (clk),
    .enable      (codeword_start_load),
    .test_enable (scan_en),
    .gated_clk   (codeword_start_clk)
  );

  gcdec_clock_gate u_gate_codeword_end (
    .clk         (clk),
    .enable      (codeword_end_load),
    .test_enable (scan_en),
    .gated_clk   (codeword_end_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      beat_count  <= '0;
      row_count   <= '0;
      beat_in_row <= '0;
    end else begin
      if (!codeword_open) begin
        beat_count  <= 10'd1;
        row_count   <= 6'd0;
        beat_in_row <= 4'd1;
      end else begin
        beat_count  <= beat_count + 10'd1;
        beat_in_row <= row_complete ? 4'd0 : beat_in_row + 4'd1;
        if (row_complete) row_count <= row_count + 6'd1;
      end
    end
  end

  always_ff @(posedge codeword_start_clk) begin
    current_slot    <= next_slot;
    codeword_marked <= head_first;
  end

  // ---------------------------------------------------------------- outer control events
  always_ff @(posedge clk) begin
    if (reset) begin
      codeword_start <= 1'b0;
      codeword_end   <= 1'b0;
    end else begin
      codeword_start <= take & ~codeword_open;
      codeword_end   <= cut | (take & codeword_complete);
    end
  end

  always_ff @(posedge codeword_start_clk) begin
    codeword_start_slot   <= next_slot;
    codeword_start_id     <= head_id;
    codeword_start_config <= head_config;
  end

  always_ff @(posedge codeword_end_clk) begin
    codeword_end_slot          <= current_slot;
    codeword_end_beats         <= cut ? beat_count : 10'd576;
    codeword_end_framing_error <= cut | ~codeword_marked;
  end

  // ---------------------------------------------------------------- stage 1: buffer write
  // Stage registers load in every clocked cycle and count only while their
  // valid bit is set.
  logic        beat_valid;
  logic [3:0]  beat_number;
  logic [5:0]  beat_row;
  logic        beat_slot;
  logic [63:0] beat_hard;
  logic [63:0] beat_rel;
  logic [10:0] beat_address;

  always_ff @(posedge clk) begin
    if (reset) beat_valid <= 1'b0;
    else       beat_valid <= take;
  end

  always_ff @(posedge clk) begin
    beat_hard    <= head_hard;
    beat_rel     <= head_rel;
    beat_slot    <= target_slot;
    beat_row     <= target_row;
    beat_number  <= codeword_open ? beat_in_row : 4'd0;
    beat_address <= (target_slot ? 11'd576 : 11'd0) + (codeword_open ? {1'b0, beat_count} : 11'd0);
  end

  assign buffer_write         = beat_valid;
  assign buffer_write_address = beat_address;
  assign buffer_write_hard    = beat_hard;
  assign buffer_write_rel     = beat_rel;

  // ---------------------------------------------------------------- stage 1: weak bits of the beat
  logic [19:0] pair_weak   [32];
  logic [19:0] nibble_weak [16];
  logic [19:0] byte_weak   [8];
  logic [19:0] group_weak  [4];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      pair_weak[k] = weak_of_pair(beat_rel[2*k +: 2]);
    end
    for (int k = 0; k < 16; k++) begin
      nibble_weak[k] = weak_join(pair_weak[2*k], weak_offset(pair_weak[2*k+1], 6'd2));
    end
    for (int k = 0; k < 8; k++) begin
      byte_weak[k] = weak_join(nibble_weak[2*k], weak_offset(nibble_weak[2*k+1], 6'd4));
    end
    for (int k = 0; k < 4; k++) begin
      group_weak[k] = weak_join(byte_weak[2*k], weak_offset(byte_weak[2*k+1], 6'd8));
    end
  end

  // ---------------------------------------------------------------- stage 2: row accumulation
  logic        sum_valid;
  logic [3:0]  sum_number;
  logic [5:0]  sum_row;
  logic        sum_slot;
  logic [63:0] sum_rel;
  logic [9:0]  sum1;
  logic [9:0]  sum3;
  logic [9:0]  sum5;
  logic [79:0] sum_weak;

  always_ff @(posedge clk) begin
    if (reset) sum_valid <= 1'b0;
    else       sum_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    sum_number <= beat_number;
    sum_row    <= beat_row;
    sum_slot   <= beat_slot;
    sum_rel    <= beat_rel;
    sum1       <= lane_sum(beat_hard, GF_LANE_POWER1);
    sum3       <= lane_sum(beat_hard, GF_LANE_POWER3);
    sum5       <= lane_sum(beat_hard, GF_LANE_POWER5);
    sum_weak   <= {group_weak[3], group_weak[2], group_weak[1], group_weak[0]};
  end

  logic [19:0] half_weak [2];
  logic [19:0] beat_weak;
  logic [9:0]  beat_position [3];
  logic [1:0]  weak_count;
  logic [1:0]  weak_count_base;
  logic [2:0]  weak_total;
  logic [9:0]  weak_position_next [3];

  always_comb begin
    half_weak[0] = weak_join(sum_weak[19:0], weak_offset(sum_weak[39:20], 6'd16));
    half_weak[1] = weak_join(sum_weak[59:40], weak_offset(sum_weak[79:60], 6'd16));
    beat_weak    = weak_join(half_weak[0], weak_offset(half_weak[1], 6'd32));

    for (int i = 0; i < 3; i++) begin
      beat_position[i] = (2'(i) < beat_weak[19:18]) ? {sum_number, beat_weak[6*i +: 6]} : POSITION_NONE;
    end

    weak_count_base = (sum_number == 4'd0) ? 2'd0 : weak_count;
    weak_total      = {1'b0, weak_count_base} + {1'b0, beat_weak[19:18]};

    // Positions already in the list are held by their clock gates.
    weak_position_next[0] = beat_position[0];
    weak_position_next[1] = (weak_count_base == 2'd0) ? beat_position[1] : beat_position[0];
    case (weak_count_base)
      2'd0:    weak_position_next[2] = beat_position[2];
      2'd1:    weak_position_next[2] = beat_position[1];
      default: weak_position_next[2] = beat_position[0];
    endcase
  end

  // ---------------------------------------------------------------- row clock gates
  // sum_valid is a term of clock_enable.
  logic syndrome_clk;

  gcdec_clock_gate u_gate_syndrome (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    row_s1     <= ((sum_number == 4'd0) ? 10'd0 : gf_linear(GF_BEAT_STEP1, row_s1)) ^ sum1;
    row_s3     <= ((sum_number == 4'd0) ? 10'd0 : gf_linear(GF_BEAT_STEP3, row_s3)) ^ sum3;
    row_s5     <= ((sum_number == 4'd0) ? 10'd0 : gf_linear(GF_BEAT_STEP5, row_s5)) ^ sum5;
    weak_count <= (weak_total > 3'd3) ? 2'd3 : weak_total[1:0];
  end

  // Position k of the list loads while at most k positions are held.
  for (genvar position = 0; position < 3; position++) begin : gen_weak_position
    logic       weak_position_load;
    logic       weak_position_clk;
    logic [9:0] held_position;

    assign weak_position_load = sum_valid & (weak_count_base <= 2'(position));

    gcdec_clock_gate u_gate_weak_position (
      .clk         (clk),
      .enable      (weak_position_load),
      .test_enable (scan_en),
      .gated_clk   (weak_position_clk)
    );

    always_ff @(posedge weak_position_clk) begin
      held_position <= weak_position_next[position];
    end

    assign row_weak_positions[10*position +: 10] = held_position;
  end

  // The last beat's gate also loads the row slot and index.
  for (genvar beat = 0; beat < 9; beat++) begin : gen_flags
    logic        flags_load;
    logic        flags_clk;
    logic [63:0] beat_flags;

    assign flags_load = sum_valid & (sum_number == 4'(beat));

    gcdec_clock_gate u_gate_flags (
      .clk         (clk),
      .enable      (flags_load),
      .test_enable (scan_en),
      .gated_clk   (flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      beat_flags <= sum_rel;
    end

    assign row_flags[64*beat +: 64] = beat_flags;

    if (beat == 8) begin : gen_row
      always_ff @(posedge flags_clk) begin
        row_slot  <= sum_slot;
        row_index <= sum_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) row_valid <= 1'b0;
    else       row_valid <= sum_valid & (sum_number == 4'd8);
  end

  // ---------------------------------------------------------------- summary word
  always_ff @(posedge clk) begin
    if (reset) begin
      summary_request <= 1'b0;
    end else if (row_valid) begin
      summary_request <= 1'b1;
    end else if (summary_grant) begin
      summary_request <= 1'b0;
    end
  end

  // row_valid is a term of clock_enable.
  logic summary_clk;

  gcdec_clock_gate u_gate_summary (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    summary_address <= {4'b1001, row_slot, row_index};
    summary_data    <= {4'b0000, row_weak_positions, row_s5, row_s3, row_s1};
  end

  // ---------------------------------------------------------------- clock request
  assign clock_enable = reset | in_valid | head_valid | beat_valid | sum_valid | row_valid
                      | codeword_start | codeword_end | summary_request;

  // ---------------------------------------------------------------- schedule checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(row_valid && summary_request && !summary_grant))
        else $error("summary word of the previous row still waiting");
      assert (!(push && skid_valid && !take))
        else $error("input buffer overflow");
    end
  end

endmodule
