// ============================================================================
// gcdec_redecode.sv : three-error re-decoding of rows after outer decoding
// ============================================================================

module gcdec_redecode (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  output logic        clock_enable,
  input  logic [31:0] config_slot0,
  input  logic [31:0] config_slot1,

  // ---------------------------------------------------------------- outer control
  input  logic        redecode_start,
  input  logic        redecode_slot,
  output logic        redecode_done,
  output logic        redecode_failed,
  output logic [5:0]  chosen_row,
  input  logic [9:0]  chosen_symbol,

  // ---------------------------------------------------------------- candidate lists
  output logic        cand_request,
  output logic [6:0]  cand_address,
  input  logic        cand_grant,
  input  logic [63:0] cand_data,

  // ---------------------------------------------------------------- codeword buffer
  output logic        read_request,
  output logic [10:0] read_address,
  output logic        read_plane,
  input  logic        read_grant,
  input  logic [63:0] read_data,

  // ---------------------------------------------------------------- records
  output logic        record_request,
  output logic        record_slot,
  output logic [5:0]  record_row,
  output logic [45:0] record_data,
  input  logic        record_grant
);

  import gcdec_pkg::*;
  import gcdec_redecode_pkg::square;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_CAND_REQUEST,
    STATE_CAND_WAIT,
    STATE_SUMMARY_REQUEST,
    STATE_SUMMARY_WAIT,
    STATE_POWERS,
    STATE_SYNDROMES,
    STATE_PRODUCTS,
    STATE_LOCATOR,
    STATE_SEARCH,
    STATE_ROOTS,
    STATE_FLAG_REQUEST,
    STATE_FLAG_WAIT,
    STATE_FLAG_ADD,
    STATE_COST,
    STATE_COMPARE,
    STATE_NEXT_PATTERN,
    STATE_RECORD
  } state_t;

  state_t state;
  state_t state_next;

  // ---------------------------------------------------------------- read returns
  // Both read ports deliver data in the third cycle after the grant.
  logic [2:0] cand_pending;
  logic [2:0] read_pending;
  logic       cand_ready;
  logic       read_ready;

  assign cand_ready = cand_pending[2];
  assign read_ready = read_pending[2];

  // ---------------------------------------------------------------- row and pattern registers
  logic        slot;
  logic [5:0]  strong_cost;
  logic [5:0]  row;
  logic [9:0]  chosen;
  logic [10:0] row_base;
  logic [9:0]  syndrome1;
  logic [9:0]  syndrome3;
  logic [9:0]  syndrome5_target;
  logic [29:0] test_positions;
  logic [1:0]  weak_count;
  logic [2:0]  pattern;
  logic        pattern_last;

  logic [9:0]  syn1;
  logic [9:0]  syn1_square;
  logic [9:0]  syn3;
  logic [9:0]  syn5;
  logic [9:0]  discriminant;
  logic [9:0]  numerator;

  // ---------------------------------------------------------------- error set of the pattern
  logic [2:0]  root_count;
  logic        single_root;
  logic [2:0]  matched;
  logic [1:0]  stored_count;
  logic [29:0] stored_positions;
  logic [1:0]  flag_index;
  logic        flag_bit;
  logic [7:0]  flag_cost;
  logic [5:0]  pattern_cost;

  logic        better;
  logic        best_valid;
  logic [2:0]  best_mask;
  logic [29:0] best_positions;
  logic [5:0]  best_cost;

  // ---------------------------------------------------------------- test position terms
  logic        powers_start;
  logic        powers_done;
  logic [29:0] power1;
  logic [29:0] power3;
  logic [29:0] power5;

  gcdec_redecode_powers u_powers (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (clock_enable),
    .reset        (reset),
    .start        (powers_start),
    .positions    (test_positions),
    .done         (powers_done),
    .power1       (power1),
    .power3       (power3),
    .power5       (power5)
  );

  // ---------------------------------------------------------------- pattern syndromes
  logic [9:0] flip1;
  logic [9:0] flip3;
  logic [9:0] flip5;

  always_comb begin
    flip1 = '0;
    flip3 = '0;
    flip5 = '0;
    for (int index = 0; index < 3; index++) begin
      if (pattern[index]) begin
        flip1 = flip1 ^ power1[10 * index +: 10];
        flip3 = flip3 ^ power3[10 * index +: 10];
        flip5 = flip5 ^ power5[10 * index +: 10];
      end
    end
  end

  // ---------------------------------------------------------------- error locator
  // The locator is scaled by D = S3 + S1^3 so that no inversion is needed:
  // D x^3 + D S1 x^2 + N x + (D^2 + N S1) with N = S5 + S1^2 S3. When D is
  // zero the error set has at most one position, the root of x + S1, and
  // N must be zero.
  logic       discriminant_zero;
  logic       numerator_zero;
  logic       syn1_zero;
  logic       search_start;
  logic       empty_solution;
  logic [9:0] coefficient3;
  logic [9:0] coefficient2;
  logic [9:0] coefficient1;
  logic [9:0] coefficient0;

  assign discriminant_zero = (discriminant == 10'd0);
  assign numerator_zero    = (numerator == 10'd0);
  assign syn1_zero         = (syn1 == 10'd0);
  assign search_start      = (state == STATE_LOCATOR) && (!discriminant_zero || (numerator_zero && !syn1_zero));
  assign empty_solution    = discriminant_zero && numerator_zero && syn1_zero;

  always_comb begin
    if (discriminant_zero) begin
      coefficient3 = 10'd0;
      coefficient2 = 10'd0;
      coefficient1 = 10'd1;
      coefficient0 = syn1;
    end else begin
      coefficient3 = discriminant;
      coefficient2 = gf_mul(discriminant, syn1);
      coefficient1 = numerator;
      coefficient0 = square(discriminant) ^ gf_mul(numerator, syn1);
    end
  end

  logic       constant_nonzero;
  logic       root_valid;
  logic [9:0] root_position;
  logic       search_done;

  gcdec_redecode_chien u_chien (
    .clk              (clk),
    .scan_en          (scan_en),
    .clock_enable     (clock_enable),
    .reset            (reset),
    .start            (search_start),
    .coefficient3     (coefficient3),
    .coefficient2     (coefficient2),
    .coefficient1     (coefficient1),
    .coefficient0     (coefficient0),
    .constant_nonzero (constant_nonzero),
    .root_valid       (root_valid),
    .root_position    (root_position),
    .done             (search_done)
  );

  // ---------------------------------------------------------------- root sorting
  logic [2:0] root_match;

  for (genvar index = 0; index < 3; index++) begin : gen_match
    assign root_match[index] = (root_position == test_positions[10 * index +: 10]);
  end

  logic [2:0] expected_roots;
  logic       roots_correct;

  assign expected_roots = single_root ? 3'd1 : (constant_nonzero ? 3'd3 : 3'd2);
  assign roots_correct  = (root_count == expected_roots);

  // ---------------------------------------------------------------- flag cost
  logic [5:0]  flag_offset;
  logic [9:0]  flag_following;
  logic [7:0]  flag_cost_next;
  logic        flag_last;

  assign flag_cost_next = flag_cost + (flag_bit ? 8'd1 : 8'(strong_cost));
  assign flag_last      = (flag_index + 2'd1 == stored_count);

  // ---------------------------------------------------------------- total cost
  logic [2:0] pattern_mask;
  logic [7:0] cost_sum;

  assign pattern_mask = pattern ^ matched;
  assign cost_sum     = flag_cost + 8'(pattern_mask[0]) + 8'(pattern_mask[1]) + 8'(pattern_mask[2]);

  // ---------------------------------------------------------------- last pattern of the row
  always_comb begin
    pattern_last = 1'b0;
    unique case (weak_count)
      2'd0: pattern_last = (pattern == 3'd0);
      2'd1: pattern_last = (pattern == 3'd1);
      2'd2: pattern_last = (pattern == 3'd3);
      2'd3: pattern_last = (pattern == 3'd7);
    endcase
  end

  // ---------------------------------------------------------------- row selection
  logic entry_invalid;
  logic row_needed;

  assign entry_invalid = (cand_data[15:10] == COST_INVALID);
  assign row_needed    = entry_invalid || (cand_data[9:0] != chosen);

  // ---------------------------------------------------------------- next state
  logic finish;
  logic finish_failed;

  always_comb begin
    state_next    = state;
    finish        = 1'b0;
    finish_failed = 1'b0;
    unique case (state)
      STATE_IDLE: begin
        if (redecode_start) state_next = STATE_CAND_REQUEST;
      end
      STATE_CAND_REQUEST: begin
        if (cand_grant) state_next = STATE_CAND_WAIT;
      end
      STATE_CAND_WAIT: begin
        if (cand_ready) begin
          if (row_needed) begin
            state_next = STATE_SUMMARY_REQUEST;
          end else if (row == 6'd63) begin
            state_next = STATE_IDLE;
            finish     = 1'b1;
          end else begin
            state_next = STATE_CAND_REQUEST;
          end
        end
      end
      STATE_SUMMARY_REQUEST: begin
        if (read_grant) state_next = STATE_SUMMARY_WAIT;
      end
      STATE_SUMMARY_WAIT: begin
        if (read_ready) state_next = STATE_POWERS;
      end
      STATE_POWERS: begin
        if (powers_done) state_next = STATE_SYNDROMES;
      end
      STATE_SYNDROMES: begin
        state_next = STATE_PRODUCTS;
      end
      STATE_PRODUCTS: begin
        state_next = STATE_LOCATOR;
      end
      STATE_LOCATOR: begin
        if (search_start) begin
          state_next = STATE_SEARCH;
        end else if (empty_solution) begin
          state_next = STATE_COST;
        end else begin
          state_next = STATE_NEXT_PATTERN;
        end
      end
      STATE_SEARCH: begin
        if (search_done) state_next = STATE_ROOTS;
      end
      STATE_ROOTS: begin
        if (!roots_correct) begin
          state_next = STATE_NEXT_PATTERN;
        end else if (stored_count != 2'd0) begin
          state_next = STATE_FLAG_REQUEST;
        end else begin
          state_next = STATE_COST;
        end
      end
      STATE_FLAG_REQUEST: begin
        if (read_grant) state_next = STATE_FLAG_WAIT;
      end
      STATE_FLAG_WAIT: begin
        if (read_ready) state_next = STATE_FLAG_ADD;
      end
      STATE_FLAG_ADD: begin
        state_next = flag_last ? STATE_COST : STATE_FLAG_REQUEST;
      end
      STATE_COST: begin
        state_next = STATE_COMPARE;
      end
      STATE_COMPARE: begin
        state_next = STATE_NEXT_PATTERN;
      end
      STATE_NEXT_PATTERN: begin
        if (!pattern_last) begin
          state_next = STATE_SYNDROMES;
        end else if (best_valid || better) begin
          state_next = STATE_RECORD;
        end else begin
          state_next    = STATE_IDLE;
          finish        = 1'b1;
          finish_failed = 1'b1;
        end
      end
      STATE_RECORD: begin
        if (record_grant) begin
          if (row == 6'd63) begin
            state_next = STATE_IDLE;
            finish     = 1'b1;
          end else begin
            state_next = STATE_CAND_REQUEST;
          end
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // ---------------------------------------------------------------- control registers
  // The comparison with the best pattern so far is registered, and the best
  // record is taken over in the next-pattern state, one cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= STATE_IDLE;
      slot            <= 1'b0;
      row             <= '0;
      pattern         <= '0;
      cand_request    <= 1'b0;
      read_request    <= 1'b0;
      record_request  <= 1'b0;
      cand_pending    <= '0;
      read_pending    <= '0;
      powers_start    <= 1'b0;
      better          <= 1'b0;
      redecode_done   <= 1'b0;
      redecode_failed <= 1'b0;
      best_valid      <= 1'b0;
    end else begin
      state           <= state_next;
      cand_request    <= (state_next == STATE_CAND_REQUEST);
      read_request    <= (state_next == STATE_SUMMARY_REQUEST) || (state_next == STATE_FLAG_REQUEST);
      record_request  <= (state_next == STATE_RECORD);
      cand_pending    <= {cand_pending[1:0], cand_request && cand_grant};
      read_pending    <= {read_pending[1:0], read_request && read_grant};
      powers_start    <= (state == STATE_SUMMARY_WAIT) && read_ready;
      better          <= (state == STATE_COMPARE) && (!best_valid || (pattern_cost < best_cost));
      redecode_done   <= finish;
      redecode_failed <= finish_failed;

      if (redecode_start && state == STATE_IDLE) begin
        slot <= redecode_slot;
      end

      if (state == STATE_IDLE) begin
        row <= '0;
      end else if (state_next == STATE_CAND_REQUEST && state != STATE_CAND_REQUEST) begin
        row <= row + 6'd1;
      end

      if (state == STATE_SUMMARY_WAIT) begin
        pattern <= '0;
      end else if (state == STATE_NEXT_PATTERN) begin
        pattern <= pattern + 3'd1;
      end

      if (state == STATE_SUMMARY_WAIT) begin
        best_valid <= 1'b0;
      end else if (better) begin
        best_valid <= 1'b1;
      end
    end
  end

  assign chosen_row   = row;
  assign cand_address = {slot, row};
  assign record_slot  = slot;
  assign record_row   = row;
  assign record_data  = {7'd0, best_cost, best_positions, best_mask};

  // ---------------------------------------------------------------- datapath registers
  always_ff @(posedge clk) begin
    if (redecode_start && state == STATE_IDLE) begin
      strong_cost <= redecode_slot ? ctrl_strong_cost(config_slot1) : ctrl_strong_cost(config_slot0);
    end

    if (state == STATE_LOCATOR) begin
      single_root <= discriminant_zero;
    end

    if (state == STATE_FLAG_WAIT && read_ready) begin
      flag_bit <= read_data[flag_offset];
    end

    if (state == STATE_COST) begin
      pattern_cost <= (cost_sum > 8'(COST_LIMIT)) ? COST_LIMIT : cost_sum[5:0];
    end
  end

  // ---------------------------------------------------------------- chosen symbol clock gate
  logic chosen_load;
  logic chosen_clk;

  assign chosen_load = clock_enable & ((state == STATE_CAND_REQUEST) | (state == STATE_CAND_WAIT));

  gcdec_clock_gate u_gate_chosen (
    .clk         (clk),
    .enable      (chosen_load),
    .test_enable (scan_en),
    .gated_clk   (chosen_clk)
  );

  always_ff @(posedge chosen_clk) begin
    chosen <= chosen_symbol;
  end

  // ---------------------------------------------------------------- row base clock gate
  logic row_base_load;
  logic row_base_clk;

  assign row_base_load = clock_enable & (state == STATE_CAND_WAIT);

  gcdec_clock_gate u_gate_row_base (
    .clk         (clk),
    .enable      (row_base_load),
    .test_enable (scan_en),
    .gated_clk   (row_base_clk)
  );

  always_ff @(posedge row_base_clk) begin
    row_base <= (slot ? 11'd576 : 11'd0) + 11'({row, 3'b000}) + 11'(row);
  end

  // ---------------------------------------------------------------- summary word clock gate
  logic summary_load;
  logic summary_clk;

  assign summary_load = clock_enable & (state == STATE_SUMMARY_WAIT) & read_ready;

  gcdec_clock_gate u_gate_summary (
    .clk         (clk),
    .enable      (summary_load),
    .test_enable (scan_en),
    .gated_clk   (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    syndrome1        <= read_data[9:0];
    syndrome3        <= read_data[19:10];
    syndrome5_target <= read_data[29:20] ^ chosen;
    test_positions   <= read_data[59:30];
    if (read_data[39:30] == POSITION_NONE) begin
      weak_count <= 2'd0;
    end else if (read_data[49:40] == POSITION_NONE) begin
      weak_count <= 2'd1;
    end else if (read_data[59:50] == POSITION_NONE) begin
      weak_count <= 2'd2;
    end else begin
      weak_count <= 2'd3;
    end
  end

  // ---------------------------------------------------------------- syndrome clock gate
  logic syndromes_load;
  logic syndromes_clk;

  assign syndromes_load = clock_enable & (state == STATE_SYNDROMES);

  gcdec_clock_gate u_gate_syndromes (
    .clk         (clk),
    .enable      (syndromes_load),
    .test_enable (scan_en),
    .gated_clk   (syndromes_clk)
  );

  always_ff @(posedge syndromes_clk) begin
    syn1        <= syndrome1 ^ flip1;
    syn1_square <= square(syndrome1 ^ flip1);
    syn3        <= syndrome3 ^ flip3;
    syn5        <= syndrome5_target ^ flip5;
  end

  // ---------------------------------------------------------------- product clock gate
  logic products_load;
  logic products_clk;

  assign products_load = clock_enable & (state == STATE_PRODUCTS);

  gcdec_clock_gate u_gate_products (
    .clk         (clk),
    .enable      (products_load),
    .test_enable (scan_en),
    .gated_clk   (products_clk)
  );

  always_ff @(posedge products_clk) begin
    discriminant <= syn3 ^ gf_mul(syn1_square, syn1);
    numerator    <= syn5 ^ gf_mul(syn1_square, syn3);
  end

  // ---------------------------------------------------------------- root count clock gate
  // roots in ascending order
  logic root_taken;
  logic roots_load;
  logic roots_clk;

  assign root_taken = (state == STATE_SEARCH) & root_valid;
  assign roots_load = clock_enable & ((state == STATE_SYNDROMES) | root_taken);

  gcdec_clock_gate u_gate_roots (
    .clk         (clk),
    .enable      (roots_load),
    .test_enable (scan_en),
    .gated_clk   (roots_clk)
  );

  always_ff @(posedge roots_clk) begin
    if (state == STATE_SYNDROMES) begin
      root_count   <= '0;
      matched      <= '0;
      stored_count <= '0;
    end else begin
      if (root_count != 3'd7) begin
        root_count <= root_count + 3'd1;
      end
      if (root_match != 3'd0) begin
        matched <= matched | root_match;
      end else if (stored_count != 2'd3) begin
        stored_count <= stored_count + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- stored position clock gates
  logic root_stored;

  assign root_stored = root_taken & (root_match == 3'd0) & (stored_count != 2'd3);

  for (genvar index = 0; index < 3; index++) begin : gen_stored_position
    logic       stored_position_load;
    logic       stored_position_clk;
    logic [9:0] position;

    assign stored_position_load = clock_enable & ((state == STATE_SYNDROMES)
                                                  | (root_stored & (stored_count == 2'(index))));

    gcdec_clock_gate u_gate_stored_position (
      .clk         (clk),
      .enable      (stored_position_load),
      .test_enable (scan_en),
      .gated_clk   (stored_position_clk)
    );

    always_ff @(posedge stored_position_clk) begin
      if (state == STATE_SYNDROMES) position <= POSITION_NONE;
      else                          position <= root_position;
    end

    assign stored_positions[10 * index +: 10] = position;
  end

  // ---------------------------------------------------------------- flag cost clock gate
  logic flag_cost_load;
  logic flag_cost_clk;

  assign flag_cost_load = clock_enable & ((state == STATE_SYNDROMES) | (state == STATE_FLAG_ADD));

  gcdec_clock_gate u_gate_flag_cost (
    .clk         (clk),
    .enable      (flag_cost_load),
    .test_enable (scan_en),
    .gated_clk   (flag_cost_clk)
  );

  always_ff @(posedge flag_cost_clk) begin
    if (state == STATE_SYNDROMES) flag_cost <= '0;
    else                          flag_cost <= flag_cost_next;
  end

  // ---------------------------------------------------------------- flag read clock gate
  logic flag_read_load;
  logic flag_read_clk;

  assign flag_read_load = clock_enable & ((state == STATE_ROOTS) | (state == STATE_FLAG_ADD)
                                          | (state == STATE_CAND_WAIT));

  gcdec_clock_gate u_gate_flag_read (
    .clk         (clk),
    .enable      (flag_read_load),
    .test_enable (scan_en),
    .gated_clk   (flag_read_clk)
  );

  always_ff @(posedge flag_read_clk) begin
    if (state == STATE_ROOTS) begin
      flag_index   <= 2'd0;
      flag_offset  <= stored_positions[5:0];
      read_address <= row_base + 11'(stored_positions[9:6]);
      read_plane   <= 1'b1;
    end else if (state == STATE_FLAG_ADD) begin
      flag_index   <= flag_index + 2'd1;
      flag_offset  <= flag_following[5:0];
      read_address <= row_base + 11'(flag_following[9:6]);
    end else begin
      read_address <= {4'b1001, slot, row};
      read_plane   <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- flag position clock gate
  logic flag_following_load;
  logic flag_following_clk;

  assign flag_following_load = clock_enable & (state == STATE_FLAG_WAIT);

  gcdec_clock_gate u_gate_flag_following (
    .clk         (clk),
    .enable      (flag_following_load),
    .test_enable (scan_en),
    .gated_clk   (flag_following_clk)
  );

  always_ff @(posedge flag_following_clk) begin
    flag_following <= (flag_index == 2'd0) ? stored_positions[19:10] : stored_positions[29:20];
  end

  // ---------------------------------------------------------------- best pattern clock gate
  logic best_load;
  logic best_clk;

  assign best_load = clock_enable & better;

  gcdec_clock_gate u_gate_best (
    .clk         (clk),
    .enable      (best_load),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_mask      <= pattern_mask;
    best_positions <= stored_positions;
    best_cost      <= pattern_cost;
  end

  // ---------------------------------------------------------------- clock request
  assign clock_enable = reset || redecode_start || (state != STATE_IDLE) || redecode_done;

  // ---------------------------------------------------------------- checks
  // A new re-decode never starts while one runs, and grants come only to
  // requests that are up.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(redecode_start && state != STATE_IDLE))
        else $error("re-decode started while busy");
      assert (!(cand_grant && !cand_request))
        else $error("candidate grant without request");
      assert (!(read_grant && !read_request))
        else $error("buffer grant without request");
      assert (!(record_grant && !record_request))
        else $error("record grant without request");
    end
  end

endmodule
