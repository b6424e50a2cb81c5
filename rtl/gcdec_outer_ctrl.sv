// ============================================================================
// gcdec_outer_ctrl.sv : slot states, outer iterations and codeword order
// ============================================================================

module gcdec_outer_ctrl
  import gcdec_pkg::*;
#(
  parameter int NUM_CNU = 2
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset,
  output logic                   clock_enable,
  output logic [31:0]            config_slot0,
  output logic [31:0]            config_slot1,
  input  logic                   codeword_start,
  input  logic                   codeword_start_slot,
  input  logic [7:0]             codeword_start_id,
  input  logic [31:0]            codeword_start_config,
  input  logic                   codeword_end,
  input  logic                   codeword_end_slot,
  input  logic [9:0]             codeword_end_beats,
  input  logic                   codeword_end_framing_error,
  output logic [1:0]             slot_free,
  input  logic                   first_valid,
  input  logic                   first_slot,
  input  logic [5:0]             first_row,
  input  logic                   first_present,
  input  logic [9:0]             first_symbol,
  output logic                   list_request,
  output logic [3:0]             list_check,
  output logic [2:0]             list_position,
  output logic [1:0]             list_cnu,
  output logic                   list_slot,
  output logic                   list_iteration_odd,
  output logic                   list_first_iteration,
  output logic [1:0]             cnu_kappa_offset,
  input  logic [NUM_CNU-1:0]     decision_valid,
  input  logic [7*NUM_CNU-1:0]   decision_edge,
  input  logic [NUM_CNU-1:0]     decision_present,
  input  logic [10*NUM_CNU-1:0]  decision_symbol,
  output logic                   redecode_start,
  output logic                   redecode_slot,
  input  logic                   redecode_done,
  input  logic                   redecode_failed,
  input  logic [5:0]             chosen_row,
  output logic [9:0]             chosen_symbol,
  output logic                   output_start,
  output logic                   output_start_slot,
  output logic [7:0]             output_start_id,
  output logic [7:0]             output_start_status,
  output logic [9:0]             output_start_beats,
  input  logic                   output_done,
  output logic                   core_busy
);

  // A single CNU overlaps consecutive checks and takes one every 36 cycles.
  localparam int SLOT_LAST_CYCLE = ((NUM_CNU == 1) ? CHECK_SPACING : SLOT_CYCLES) - 1;

  localparam logic [7:0] STATUS_UNCORRECTABLE = 8'h01;
  localparam logic [7:0] STATUS_FRAMING_ERROR = 8'h02;
  localparam logic [7:0] STATUS_OUTER_USED    = 8'h04;

  typedef enum logic [2:0] {
    SLOT_FREE,       // no codeword, or one whose output is under way
    SLOT_RECEIVING,  // beats and first candidates arriving
    SLOT_WAITING,    // needs outer decoding, decoder busy
    SLOT_DECODING,   // outer iterations and re-decode
    SLOT_READY,      // status known, waiting for the output
    SLOT_QUEUED      // output started behind the other slot's codeword
  } slot_state_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_ITERATE,
    ENGINE_REDECODE
  } engine_state_t;

  // ---------------------------------------------------------------- slot configuration
  logic [1:0][31:0] slot_config;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot_config
    logic        slot_config_load;
    logic        slot_config_clk;
    logic [31:0] config_copy;

    assign slot_config_load = clock_enable & (reset | (codeword_start & (codeword_start_slot == slot[0])));

    gcdec_clock_gate u_gate_slot_config (
      .clk         (clk),
      .enable      (slot_config_load),
      .test_enable (scan_en),
      .gated_clk   (slot_config_clk)
    );

    always_ff @(posedge slot_config_clk) begin
      if (reset) config_copy <= CTRL_RESET;
      else       config_copy <= codeword_start_config;
    end

    assign slot_config[slot] = config_copy;
  end

  assign config_slot0 = slot_config[0];
  assign config_slot1 = slot_config[1];

  // ---------------------------------------------------------------- first-candidate check
  // Every row adds h(c, v) s to its row check and its column check.
  logic [9:0] first_row_coefficient;
  logic [9:0] first_column_coefficient;

  gcdec_h_rom u_first_row_rom (
    .edge_index          ({1'b0, first_row}),
    .coefficient         (first_row_coefficient),
    .coefficient_inverse ()
  );

  gcdec_h_rom u_first_column_rom (
    .edge_index          ({1'b1, first_row[2:0], first_row[5:3]}),
    .coefficient         (first_column_coefficient),
    .coefficient_inverse ()
  );

  logic       candidate_valid;
  logic       candidate_slot;
  logic [5:0] candidate_row;
  logic       candidate_present;
  logic [9:0] candidate_symbol;
  logic [9:0] candidate_row_coefficient;
  logic [9:0] candidate_column_coefficient;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_slot               <= first_slot;
    candidate_row                <= first_row;
    candidate_present            <= first_present;
    candidate_symbol             <= first_symbol;
    candidate_row_coefficient    <= first_row_coefficient;
    candidate_column_coefficient <= first_column_coefficient;
  end

  logic       term_valid;
  logic       term_slot;
  logic [5:0] term_row;
  logic       term_present;
  logic [9:0] term_row_check;
  logic [9:0] term_column_check;

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_slot         <= candidate_slot;
    term_row          <= candidate_row;
    term_present      <= candidate_present;
    term_row_check    <= gf_mul(candidate_row_coefficient, candidate_symbol);
    term_column_check <= gf_mul(candidate_column_coefficient, candidate_symbol);
  end

  // Rows arrive in order, so a row check's eight rows are consecutive and each
  // column check takes every eighth row. A check is tested when its last row
  // is added.
  logic [9:0]      row_check_sum;
  logic [7:0][9:0] column_check_sum;
  logic [9:0]      row_check_total;
  logic [9:0]      column_check_total;
  logic            first_parity_failed;
  logic            first_final;
  logic            first_final_slot;

  assign row_check_total    = (term_row[2:0] == 3'd0) ? term_row_check
                                                      : row_check_sum ^ term_row_check;
  assign column_check_total = (term_row[5:3] == 3'd0) ? term_column_check
                                                      : column_check_sum[term_row[2:0]] ^ term_column_check;

  // term_valid raises clock_enable by itself, so these gates need no AND.
  logic check_sum_clk;

  gcdec_clock_gate u_gate_check_sum (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (check_sum_clk)
  );

  always_ff @(posedge check_sum_clk) begin
    row_check_sum <= row_check_total;
    if (term_row == 6'd0) begin
      first_parity_failed <= 1'b0;
    end
    if ((term_row[2:0] == 3'd7 && row_check_total != 10'd0)
        || (term_row[5:3] == 3'd7 && column_check_total != 10'd0)) begin
      first_parity_failed <= 1'b1;
    end
  end

  for (genvar column = 0; column < 8; column++) begin : gen_column_check
    logic       column_check_load;
    logic       column_check_clk;
    logic [9:0] column_sum;

    assign column_check_load = term_valid & (term_row[2:0] == 3'(column));

    gcdec_clock_gate u_gate_column_check (
      .clk         (clk),
      .enable      (column_check_load),
      .test_enable (scan_en),
      .gated_clk   (column_check_clk)
    );

    always_ff @(posedge column_check_clk) begin
      column_sum <= column_check_total;
    end

    assign column_check_sum[column] = column_sum;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_final <= 1'b0;
    end else begin
      first_final <= term_valid & (term_row == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    first_final_slot <= term_slot;
  end

  // ---------------------------------------------------------------- slot records
  slot_state_t [1:0] slot_state;
  slot_state_t [1:0] slot_state_next;
  logic [1:0][7:0]   slot_id;
  logic [1:0][9:0]   slot_beats;
  logic [1:0]        slot_ended;
  logic [1:0]        slot_framing;
  logic [1:0][6:0]   slot_rows;
  logic [1:0]        slot_missing;
  logic [1:0]        slot_checked;
  logic [1:0]        slot_clean;
  logic [1:0][7:0]   slot_status;
  logic [1:0][7:0]   slot_status_next;

  // A codeword with a framing error has floor(beats / 9) complete rows, each of
  // which still passes the row decoder. Its slot is held until the last of them
  // has been counted, so that none can land in the slot's next codeword.
  logic [1:0] rows_drained;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      rows_drained[slot] = ({slot_rows[slot], 3'b000} + {3'b000, slot_rows[slot]} + 10'd9) > slot_beats[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_ended   <= '0;
      slot_rows    <= '0;
      slot_checked <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (codeword_start && codeword_start_slot == slot[0]) begin
          slot_ended[slot]   <= 1'b0;
          slot_rows[slot]    <= '0;
          slot_checked[slot] <= 1'b0;
        end else begin
          if (codeword_end && codeword_end_slot == slot[0]) begin
            slot_ended[slot] <= 1'b1;
          end
          if (term_valid && term_slot == slot[0]) begin
            slot_rows[slot] <= slot_rows[slot] + 7'd1;
          end
          if (first_final && first_final_slot == slot[0]) begin
            slot_checked[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // codeword_start and codeword_end raise clock_enable by themselves, so the
  // gates that load on them need no AND.
  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot_record
    logic       slot_id_load;
    logic       slot_id_clk;
    logic       slot_end_load;
    logic       slot_end_clk;
    logic [7:0] id;
    logic [9:0] beats;
    logic       framing;

    assign slot_id_load  = codeword_start & (codeword_start_slot == slot[0]);
    assign slot_end_load = codeword_end & (codeword_end_slot == slot[0]);

    gcdec_clock_gate u_gate_slot_id (
      .clk         (clk),
      .enable      (slot_id_load),
      .test_enable (scan_en),
      .gated_clk   (slot_id_clk)
    );

    gcdec_clock_gate u_gate_slot_end (
      .clk         (clk),
      .enable      (slot_end_load),
      .test_enable (scan_en),
      .gated_clk   (slot_end_clk)
    );

    always_ff @(posedge slot_id_clk) begin
      id <= codeword_start_id;
    end

    always_ff @(posedge slot_end_clk) begin
      beats   <= codeword_end_beats;
      framing <= codeword_end_framing_error;
    end

    assign slot_id[slot]      = id;
    assign slot_beats[slot]   = beats;
    assign slot_framing[slot] = framing;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (codeword_start && codeword_start_slot == slot[0]) begin
        slot_missing[slot] <= 1'b0;
      end else if (term_valid && term_slot == slot[0] && !term_present) begin
        slot_missing[slot] <= 1'b1;
      end
      if (first_final && first_final_slot == slot[0]) begin
        slot_clean[slot] <= ~slot_missing[slot] & ~first_parity_failed;
      end
    end
  end

  // ---------------------------------------------------------------- decisions
  logic       verdict_any;
  logic [6:0] verdict_edge;
  logic       verdict_present;
  logic [9:0] verdict_symbol;

  always_comb begin
    verdict_edge    = '0;
    verdict_present = 1'b0;
    verdict_symbol  = '0;
    for (int unit = 0; unit < NUM_CNU; unit++) begin
      if (decision_valid[unit]) begin
        verdict_edge    = verdict_edge | decision_edge[7*unit +: 7];
        verdict_present = verdict_present | decision_present[unit];
        verdict_symbol  = verdict_symbol | decision_symbol[10*unit +: 10];
      end
    end
  end

  assign verdict_any = |decision_valid;

  logic [9:0] verdict_inverse;

  gcdec_h_rom u_decision_rom (
    .edge_index          (verdict_edge),
    .coefficient         (),
    .coefficient_inverse (verdict_inverse)
  );

  logic       decision_held_valid;
  logic [6:0] decision_held_edge;
  logic       decision_held_present;
  logic [9:0] decision_held_symbol;
  logic [9:0] decision_held_inverse;

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_held_valid <= 1'b0;
    end else begin
      decision_held_valid <= verdict_any;
    end
  end

  always_ff @(posedge clk) begin
    decision_held_edge    <= verdict_edge;
    decision_held_present <= verdict_present;
    decision_held_symbol  <= verdict_symbol;
    decision_held_inverse <= verdict_inverse;
  end

  // Every row-check decision of an iteration arrives before the first
  // column-check decision (at least 16 cycles apart for one to three CNUs).
  // Row checks store the row's symbol, and column checks compare with it. The
  // compare reads it one stage early, through the mux that serves chosen_row.
  logic [ROWS-1:0][9:0] row_symbol;
  logic [5:0]           held_row;
  logic [5:0]           row_select;
  logic [9:0]           row_selected;

  assign held_row      = edge_row(decision_held_edge[6:3], decision_held_edge[2:0]);
  assign row_select    = decision_held_valid ? held_row : chosen_row;
  assign row_selected  = row_symbol[row_select];
  assign chosen_symbol = row_selected;

  logic       decided_valid;
  logic [6:0] decided_edge;
  logic       decided_present;
  logic [9:0] decided_check_symbol;
  logic [9:0] decided_variable_symbol;
  logic [9:0] decided_stored_symbol;
  logic [5:0] decided_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      decided_valid <= 1'b0;
    end else begin
      decided_valid <= decision_held_valid;
    end
  end

  always_ff @(posedge clk) begin
    decided_edge            <= decision_held_edge;
    decided_present         <= decision_held_present;
    decided_check_symbol    <= decision_held_symbol;
    decided_variable_symbol <= gf_mul(decision_held_inverse, decision_held_symbol);
    decided_stored_symbol   <= row_selected;
  end

  assign decided_row = edge_row(decided_edge[6:3], decided_edge[2:0]);

  // decided_valid raises clock_enable by itself, so its gates need no AND.
  for (genvar word = 0; word < ROWS; word++) begin : gen_row_symbol
    logic       row_symbol_load;
    logic       row_symbol_clk;
    logic [9:0] symbol;

    assign row_symbol_load = decided_valid & ~decided_edge[6] & (decided_row == 6'(word));

    gcdec_clock_gate u_gate_row_symbol (
      .clk         (clk),
      .enable      (row_symbol_load),
      .test_enable (scan_en),
      .gated_clk   (row_symbol_clk)
    );

    always_ff @(posedge row_symbol_clk) begin
      symbol <= decided_variable_symbol;
    end

    assign row_symbol[word] = symbol;
  end

  // ---------------------------------------------------------------- iteration engine
  engine_state_t          engine_state;
  logic                   engine_slot;
  logic [3:0]             engine_iteration;
  logic [3:0]             engine_max_iter;
  logic [5:0]             schedule_cycle;
  logic [4:0]             schedule_base;
  logic [7:0]             decision_count;
  logic                   decision_missing;
  logic                   decision_mismatch;
  logic                   decision_parity_failed;
  logic [9:0]             decision_check_sum;
  logic [3:0]             decision_group;

  logic                   engine_take;
  logic                   engine_take_slot;
  logic                   iteration_start;
  logic                   iteration_complete;
  logic                   converged;
  logic                   engine_finish;
  logic [7:0]             engine_status;
  logic                   output_next_slot;
  logic [1:0]             output_pending;
  logic                   output_issue;

  // A codeword that needs outer decoding is taken when the decoder is idle, the
  // older of the two first.
  always_comb begin
    engine_take      = 1'b0;
    engine_take_slot = output_next_slot;
    if (engine_state == ENGINE_IDLE) begin
      if (slot_state[output_next_slot] == SLOT_WAITING) begin
        engine_take = 1'b1;
      end else if (slot_state[~output_next_slot] == SLOT_WAITING) begin
        engine_take      = 1'b1;
        engine_take_slot = ~output_next_slot;
      end
    end
  end

  assign iteration_complete = (engine_state == ENGINE_ITERATE) && (decision_count == 8'(EDGES));
  assign converged          = ~decision_missing & ~decision_mismatch & ~decision_parity_failed;
  assign iteration_start    = engine_take
                            | (iteration_complete & ~converged & (engine_iteration != engine_max_iter));

  // ---------------------------------------------------------------- request schedule
  // The counters name the cycle prepared next. Cycle 16u + k of a slot carries
  // list k of check base + u.
  logic [5:0] schedule_cycle_next;
  logic [4:0] schedule_base_next;
  logic [1:0] schedule_unit;
  logic [4:0] schedule_check;
  logic       schedule_request;

  always_comb begin
    if (iteration_start) begin
      schedule_cycle_next = '0;
      schedule_base_next  = '0;
    end else if (schedule_cycle == 6'(SLOT_LAST_CYCLE)) begin
      schedule_cycle_next = '0;
      schedule_base_next  = schedule_base + 5'(NUM_CNU);
    end else begin
      schedule_cycle_next = schedule_cycle + 6'd1;
      schedule_base_next  = schedule_base;
    end
  end

  assign schedule_unit    = schedule_cycle_next[5:4];
  assign schedule_check   = schedule_base_next + {3'b000, schedule_unit};
  assign schedule_request = (iteration_start | (engine_state == ENGINE_ITERATE))
                          & (schedule_cycle_next < 6'd48) & ~schedule_cycle_next[3]
                          & ({1'b0, schedule_unit} < 3'(NUM_CNU)) & (schedule_check < 5'(CHECKS));

  logic schedule_load;
  logic schedule_clk;

  assign schedule_load = clock_enable & (reset | iteration_start | (engine_state == ENGINE_ITERATE));

  gcdec_clock_gate u_gate_schedule (
    .clk         (clk),
    .enable      (schedule_load),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    if (reset) begin
      schedule_cycle <= '0;
      schedule_base  <= 5'(CHECKS);
    end else begin
      schedule_cycle <= schedule_cycle_next;
      schedule_base  <= (schedule_base_next < 5'(CHECKS)) ? schedule_base_next : 5'(CHECKS);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) list_request <= 1'b0;
    else       list_request <= schedule_request;
  end

  always_ff @(posedge clk) begin
    list_check    <= schedule_check[3:0];
    list_position <= schedule_cycle_next[2:0];
    list_cnu      <= schedule_unit;
  end

  // ---------------------------------------------------------------- decision accumulation
  // The eight decisions of a check come one after another, with no other
  // check's decisions among them, so one running sum tests every check.
  logic [9:0] decision_check_total;

  assign decision_check_total = (decision_count[2:0] == 3'd0) ? decided_check_symbol
                                                               : decision_check_sum ^ decided_check_symbol;

  logic decision_count_load;
  logic decision_count_clk;

  assign decision_count_load = clock_enable & (reset | iteration_start | decided_valid);

  gcdec_clock_gate u_gate_decision_count (
    .clk         (clk),
    .enable      (decision_count_load),
    .test_enable (scan_en),
    .gated_clk   (decision_count_clk)
  );

  always_ff @(posedge decision_count_clk) begin
    if (reset || iteration_start) begin
      decision_count         <= '0;
      decision_missing       <= 1'b0;
      decision_mismatch      <= 1'b0;
      decision_parity_failed <= 1'b0;
    end else begin
      decision_count <= decision_count + 8'd1;
      if (!decided_present) begin
        decision_missing <= 1'b1;
      end
      if (decided_edge[6] && decided_stored_symbol != decided_variable_symbol) begin
        decision_mismatch <= 1'b1;
      end
      if (decision_count[2:0] == 3'd7 && decision_check_total != 10'd0) begin
        decision_parity_failed <= 1'b1;
      end
    end
  end

  logic decision_sum_clk;

  gcdec_clock_gate u_gate_decision_sum (
    .clk         (clk),
    .enable      (decided_valid),
    .test_enable (scan_en),
    .gated_clk   (decision_sum_clk)
  );

  always_ff @(posedge decision_sum_clk) begin
    decision_check_sum <= decision_check_total;
    decision_group     <= decided_edge[6:3];
  end

  // ---------------------------------------------------------------- engine control
  assign engine_finish = (iteration_complete & ~converged & (engine_iteration == engine_max_iter))
                       | ((engine_state == ENGINE_REDECODE) & redecode_done);

  // uncorrectable unless converged and re-decoded
  logic engine_uncorrectable;

  assign engine_uncorrectable = (engine_state == ENGINE_REDECODE) ? redecode_failed : 1'b1;
  assign engine_status        = {engine_iteration, 4'b0000} | STATUS_OUTER_USED
                              | (engine_uncorrectable ? STATUS_UNCORRECTABLE : 8'h00);

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_state       <= ENGINE_IDLE;
      engine_slot        <= 1'b0;
      engine_iteration   <= '0;
      engine_max_iter    <= 4'd1;
      redecode_start     <= 1'b0;
      cnu_kappa_offset   <= '0;
    end else begin
      redecode_start <= 1'b0;
      if (engine_take) begin
        engine_state     <= ENGINE_ITERATE;
        engine_slot      <= engine_take_slot;
        engine_iteration <= 4'd1;
        engine_max_iter  <= ctrl_max_iter(slot_config[engine_take_slot]);
        cnu_kappa_offset <= ctrl_kappa_offset(slot_config[engine_take_slot]);
      end else if (iteration_complete) begin
        if (converged) begin
          engine_state   <= ENGINE_REDECODE;
          redecode_start <= 1'b1;
        end else if (engine_iteration == engine_max_iter) begin
          engine_state <= ENGINE_IDLE;
        end else begin
          engine_iteration <= engine_iteration + 4'd1;
        end
      end else if (engine_state == ENGINE_REDECODE && redecode_done) begin
        engine_state <= ENGINE_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (iteration_start) begin
      list_slot            <= engine_take ? engine_take_slot : engine_slot;
      list_iteration_odd   <= engine_take ? 1'b1 : ~engine_iteration[0];
      list_first_iteration <= engine_take;
    end
  end

  assign redecode_slot = engine_slot;

  // ---------------------------------------------------------------- output order
  // Codewords leave in arrival order, which alternates between the slots. The
  // output may hold one codeword behind the one it is streaming, so that the
  // stream has no gap between codewords.
  assign output_issue = (slot_state[output_next_slot] == SLOT_READY) && (output_pending < 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_next_slot <= 1'b0;
      output_pending   <= '0;
      output_start     <= 1'b0;
    end else begin
      output_start <= output_issue;
      if (output_issue) begin
        output_next_slot <= ~output_next_slot;
      end
      output_pending <= output_pending + {1'b0, output_issue} - {1'b0, output_done};
    end
  end

  // ---------------------------------------------------------------- output start clock gate
  logic output_start_load;
  logic output_start_clk;

  assign output_start_load = clock_enable & output_issue;

  gcdec_clock_gate u_gate_output_start (
    .clk         (clk),
    .enable      (output_start_load),
    .test_enable (scan_en),
    .gated_clk   (output_start_clk)
  );

  always_ff @(posedge output_start_clk) begin
    output_start_slot   <= output_next_slot;
    output_start_id     <= slot_id[output_next_slot];
    output_start_status <= slot_status[output_next_slot];
    output_start_beats  <= slot_beats[output_next_slot];
  end

  // ---------------------------------------------------------------- slot states
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_state_next[slot]  = slot_state[slot];
      slot_status_next[slot] = slot_status[slot];
      case (slot_state[slot])
        SLOT_FREE: begin
          if (codeword_start && codeword_start_slot == slot[0]) begin
            slot_state_next[slot] = SLOT_RECEIVING;
          end
        end
        SLOT_RECEIVING: begin
          if (slot_ended[slot] && slot_framing[slot] && rows_drained[slot]) begin
            slot_state_next[slot]  = SLOT_READY;
            slot_status_next[slot] = STATUS_UNCORRECTABLE | STATUS_FRAMING_ERROR;
          end else if (slot_ended[slot] && !slot_framing[slot] && slot_checked[slot]) begin
            slot_state_next[slot]  = slot_clean[slot] ? SLOT_READY : SLOT_WAITING;
            slot_status_next[slot] = '0;
          end
        end
        SLOT_WAITING: begin
          if (engine_take && engine_take_slot == slot[0]) begin
            slot_state_next[slot] = SLOT_DECODING;
          end
        end
        SLOT_DECODING: begin
          if (engine_finish && engine_slot == slot[0]) begin
            slot_state_next[slot]  = SLOT_READY;
            slot_status_next[slot] = engine_status;
          end
        end
        SLOT_READY: begin
          if (output_issue && output_next_slot == slot[0]) begin
            slot_state_next[slot] = (output_pending == 2'd0 || output_done) ? SLOT_FREE : SLOT_QUEUED;
          end
        end
        SLOT_QUEUED: begin
          if (output_done) begin
            slot_state_next[slot] = SLOT_FREE;
          end
        end
        default: begin
          slot_state_next[slot] = SLOT_FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_state <= {SLOT_FREE, SLOT_FREE};
      core_busy  <= 1'b0;
    end else begin
      slot_state <= slot_state_next;
      core_busy  <= (slot_state_next[0] != SLOT_FREE) | (slot_state_next[1] != SLOT_FREE)
                  | (output_pending + {1'b0, output_issue} != {1'b0, output_done});
    end
  end

  always_ff @(posedge clk) begin
    slot_status <= slot_status_next;
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_free[slot] = slot_state[slot] == SLOT_FREE;
    end
  end

  // ---------------------------------------------------------------- clock request
  logic busy;

  assign busy = core_busy | (slot_state[0] != SLOT_FREE) | (slot_state[1] != SLOT_FREE)
              | (output_pending != 2'd0) | (engine_state != ENGINE_IDLE)
              | candidate_valid | term_valid | first_final | decision_held_valid | decided_valid
              | list_request | redecode_start | output_start;

  assign clock_enable = reset | codeword_start | codeword_end | first_valid | (|decision_valid)
                      | redecode_done | output_done | busy;

  // ---------------------------------------------------------------- schedule checks
  logic first_for_receiving_slot;

  assign first_for_receiving_slot = slot_state[first_slot] == SLOT_RECEIVING;

  always_ff @(posedge clk) begin
    if (!reset) begin
      one_decision_a_cycle: assert ((decision_valid & (decision_valid - 1'b1)) == '0);
      decisions_while_iterating: assert (!verdict_any || engine_state == ENGINE_ITERATE);
      row_checks_decided_first: assert (!(decided_valid && decided_edge[6] && decision_count < 8'd64));
      checks_decided_together: assert (!(decided_valid && decision_count[2:0] != 3'd0
                                         && decided_edge[6:3] != decision_group));
      rows_in_order: assert (!(term_valid && term_row != slot_rows[term_slot][5:0]));
      start_in_free_slot: assert (!codeword_start || slot_state[codeword_start_slot] == SLOT_FREE);
      end_of_receiving_slot: assert (!codeword_end || slot_state[codeword_end_slot] == SLOT_RECEIVING);
      first_candidate_of_receiving_slot: assert (!first_valid || first_for_receiving_slot);
      redecode_done_when_started: assert (!redecode_done || engine_state == ENGINE_REDECODE);
      output_done_when_pending: assert (!output_done || output_pending != 2'd0);
    end
  end

endmodule
