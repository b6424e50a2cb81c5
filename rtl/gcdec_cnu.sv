// ============================================================================
// gcdec_cnu.sv : check-node unit, forward-backward EMS over four ECS units
// ============================================================================

module gcdec_cnu (
  input  logic         clk,              // block clock ahead of the unit gate
  input  logic         scan_en = 1'b0,
  input  logic         reset,            // synchronous, active high
  output logic         clock_enable,     // request for this unit's clock gate
  input  logic [1:0]   kappa_offset,     // CTRL field of the codeword being decoded
  input  logic         v2c_valid,        // list of edge v2c_position of check v2c_check
  input  logic [127:0] v2c_list,
  input  logic [3:0]   v2c_check,
  input  logic [2:0]   v2c_position,
  output logic         c2v_write,        // message write in this cycle
  output logic [6:0]   c2v_address,      // edge number 8c + k
  output logic [63:0]  c2v_data,
  output logic         decision_valid,   // one cycle after the edge's write
  output logic [6:0]   decision_edge,
  output logic         decision_present,
  output logic [9:0]   decision_symbol   // check domain
);

  import gcdec_pkg::*;
  import gcdec_cnu_pkg::*;

  // ---------------------------------------------------------------- schedule constants
  localparam logic [5:0] LAST_CYCLE   = 6'(SLOT_CYCLES - 1);
  localparam logic [5:0] HEAD_LAST    = 6'(CHECK_SPACING);
  localparam int         FIRST_STEP   = 8;
  localparam int         ROUND_CYCLES = 6;
  localparam int         ROUNDS       = 6;
  localparam int         FIRST_MESSAGE_ROUND = 4;
  localparam int         LAST_STEP    = FIRST_STEP + ROUNDS * ROUND_CYCLES - 1;

  // Writes in order: cycle, edge, ECS unit, and whether the message is the
  // first of its round (its decision lookup then reads the formatting logic,
  // since the C2V write register is loaded in that same cycle).
  localparam int WRITES = 8;
  localparam int WRITE_CYCLE [WRITES] = '{33, 34, 39, 40, 45, 46, 47, 48};
  localparam int WRITE_EDGE  [WRITES] = '{ 3,  4,  2,  5,  0,  1,  6,  7};
  localparam int WRITE_UNIT  [WRITES] = '{ 2,  3,  2,  3,  1,  2,  3,  0};
  localparam bit WRITE_FIRST [WRITES] = '{ 1,  0,  1,  0,  1,  0,  0,  0};

  // ---------------------------------------------------------------- unit clock gate
  logic unit_clk;

  gcdec_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ---------------------------------------------------------------- cycle counters
  // A check's cycles 1 to 36 run on the head counter and cycles 37 to 49 on
  // the tail counter, so the next check can start in cycle 36 while the tail
  // finishes the earlier one.
  logic       start;
  logic [5:0] cycle;
  logic [5:0] cycle_next;
  logic [5:0] tail_cycle;
  logic [5:0] upcoming;
  logic [5:0] tail_upcoming;

  assign start = v2c_valid && v2c_position == 3'd0;

  always_comb begin
    if (start) begin
      cycle_next = 6'd1;
    end else if (cycle == 6'd0 || cycle == HEAD_LAST) begin
      cycle_next = 6'd0;
    end else begin
      cycle_next = cycle + 6'd1;
    end
  end

  // No control is active before cycle 8, so the decode of the head counter
  // never waits for the start input.
  assign upcoming = (cycle == 6'd0 || cycle == HEAD_LAST) ? 6'd0 : cycle + 6'd1;

  always_comb begin
    if (cycle == HEAD_LAST) begin
      tail_upcoming = HEAD_LAST + 6'd1;
    end else if (tail_cycle == 6'd0 || tail_cycle == LAST_CYCLE) begin
      tail_upcoming = 6'd0;
    end else begin
      tail_upcoming = tail_cycle + 6'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      cycle      <= 6'd0;
      tail_cycle <= 6'd0;
    end else begin
      cycle      <= cycle_next;
      tail_cycle <= tail_upcoming;
    end
  end

  assign clock_enable = reset | v2c_valid | (cycle != 6'd0) | (tail_cycle != 6'd0);

  // ---------------------------------------------------------------- control decode
  // Controls are decoded one cycle ahead from both counters and registered,
  // so the wide selects below start from flops. The two checks never use one
  // control in the same cycle (specification, check-node schedule).
  typedef struct packed {
    logic            step_chain;
    logic            step_output;
    logic            first;
    logic [ROUNDS:1] round;
    logic            copy_head;
    logic            copy_second;
    logic            copy_third;
    logic            format_output;
    logic            format_chain;
    logic            prepare;
    logic            prepare_live;
    logic [3:0]      prepare_unit;
    logic [7:0]      prepare_edge;
    logic            write;
    logic [3:0]      write_unit;
    logic [2:0]      write_edge;
  } control_t;

  function automatic control_t decode(input logic [5:0] at);
    control_t control;
    control = '0;
    control.step_chain  = at >= 6'(FIRST_STEP) && at <= 6'(LAST_STEP);
    control.step_output = at >= 6'(FIRST_STEP + (FIRST_MESSAGE_ROUND - 1) * ROUND_CYCLES)
                       && at <= 6'(LAST_STEP);
    for (int r = 1; r <= ROUNDS; r++) begin
      control.round[r] = at >= 6'(FIRST_STEP + (r - 1) * ROUND_CYCLES)
                      && at <= 6'(FIRST_STEP + r * ROUND_CYCLES - 1);
      if (at == 6'(FIRST_STEP + (r - 1) * ROUND_CYCLES)) begin
        control.first     = 1'b1;
        control.copy_head = r > 1;
      end
    end
    control.copy_second = at == 6'(FIRST_STEP + ROUND_CYCLES);
    control.copy_third  = at == 6'(FIRST_STEP + 2 * ROUND_CYCLES);

    for (int r = FIRST_MESSAGE_ROUND; r <= ROUNDS; r++) begin
      if (at == 6'(FIRST_STEP + r * ROUND_CYCLES)) control.format_output = 1'b1;
    end
    control.format_chain = at == 6'(LAST_STEP + 1);

    for (int n = 0; n < WRITES; n++) begin
      if (at == 6'(WRITE_CYCLE[n] - 1)) begin
        control.prepare                     = 1'b1;
        control.prepare_live                = WRITE_FIRST[n];
        control.prepare_unit[WRITE_UNIT[n]] = 1'b1;
        control.prepare_edge[WRITE_EDGE[n]] = 1'b1;
      end
      if (at == 6'(WRITE_CYCLE[n])) begin
        control.write                       = 1'b1;
        control.write_unit[WRITE_UNIT[n]]   = 1'b1;
        control.write_edge                  = 3'(WRITE_EDGE[n]);
      end
    end
    return control;
  endfunction

  control_t head_next;
  control_t tail_next;
  control_t control_next;
  logic     copy_tail_next;

  assign head_next      = decode(upcoming);
  assign tail_next      = decode(tail_upcoming);
  assign control_next   = head_next | tail_next;
  assign copy_tail_next = upcoming == HEAD_LAST;

  logic step_chain_next;
  logic step_output_next;
  logic first_next;

  assign step_chain_next  = control_next.step_chain;
  assign step_output_next = control_next.step_output;
  assign first_next       = control_next.first;

  // The rounds and the first-step flag are kept once for each operand
  // multiplexer they select, to keep their fan-out off the first-step path.
  logic [ROUNDS:1] round [4];
  logic            first_f;
  logic            first_b;
  logic            copy_head;
  logic            copy_second;
  logic            copy_third;
  logic            copy_tail;
  logic            format_output;
  logic            format_chain;
  logic            format_late;
  logic            prepare;
  logic            prepare_live;
  logic            prepare_late;
  logic [3:0]      prepare_unit;
  logic [7:0]      prepare_edge;
  logic [3:0]      write_unit;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      round         <= '{default: '0};
      first_f       <= 1'b0;
      first_b       <= 1'b0;
      copy_head     <= 1'b0;
      copy_second   <= 1'b0;
      copy_third    <= 1'b0;
      copy_tail     <= 1'b0;
      format_output <= 1'b0;
      format_chain  <= 1'b0;
      format_late   <= 1'b0;
      prepare       <= 1'b0;
      prepare_live  <= 1'b0;
      prepare_late  <= 1'b0;
      prepare_unit  <= '0;
      prepare_edge  <= '0;
      c2v_write     <= 1'b0;
      write_unit    <= '0;
    end else begin
      round         <= '{default: control_next.round};
      first_f       <= control_next.first;
      first_b       <= control_next.first;
      copy_head     <= control_next.copy_head;
      copy_second   <= control_next.copy_second;
      copy_third    <= control_next.copy_third;
      copy_tail     <= copy_tail_next;
      format_output <= control_next.format_output;
      format_chain  <= control_next.format_chain;
      format_late   <= tail_next.format_output | tail_next.format_chain;
      prepare       <= control_next.prepare;
      prepare_live  <= control_next.prepare_live;
      prepare_late  <= tail_next.prepare;
      prepare_unit  <= control_next.prepare_unit;
      prepare_edge  <= control_next.prepare_edge;
      c2v_write     <= control_next.write;
      write_unit    <= control_next.write_unit;
    end
  end

  // ---------------------------------------------------------------- list clock gates
  // One gate for each list register, the first also clocking the check
  // number and kappa_offset. The enables leave out clock_enable, because
  // v2c_valid turns the unit clock on by itself.
  logic [7:0] list_load;
  logic [7:0] list_clk;

  for (genvar k = 0; k < 8; k++) begin : gen_list_gate
    assign list_load[k] = v2c_valid & (v2c_position == 3'(k));

    gcdec_clock_gate u_gate_list (
      .clk         (unit_clk),
      .enable      (list_load[k]),
      .test_enable (scan_en),
      .gated_clk   (list_clk[k])
    );
  end

  // ---------------------------------------------------------------- tail clock gate
  logic tail_load;
  logic tail_clk;

  assign tail_load = clock_enable & copy_tail;

  gcdec_clock_gate u_gate_tail (
    .clk         (unit_clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  // ---------------------------------------------------------------- check registers
  // From cycle 37 on, a check reads its number, kappa_offset and lists 0, 1,
  // 6 and 7 from the tail copies, because the next check may overwrite the
  // originals from cycle 36.
  logic [3:0] check;
  logic [1:0] offset;
  logic [3:0] tail_check;
  logic [1:0] tail_offset;

  always_ff @(posedge list_clk[0]) begin
    check  <= v2c_check;
    offset <= kappa_offset;
  end

  always_ff @(posedge tail_clk) begin
    tail_check  <= check;
    tail_offset <= offset;
  end

  always_ff @(posedge unit_clk) begin
    if (head_next.write) begin
      c2v_address <= {check, head_next.write_edge};
    end else if (tail_next.write) begin
      c2v_address <= {tail_check, tail_next.write_edge};
    end
  end

  // ---------------------------------------------------------------- V2C lists
  logic [7:0][127:0] lists;
  logic [127:0] tail_lists [4];

  for (genvar k = 0; k < 8; k++) begin : gen_list
    always_ff @(posedge list_clk[k]) begin
      lists[k] <= v2c_list;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_lists[0] <= lists[0];
    tail_lists[1] <= lists[1];
    tail_lists[2] <= lists[6];
    tail_lists[3] <= lists[7];
  end

  // ---------------------------------------------------------------- ECS units
  logic [63:0]  chain_f;
  logic [79:0]  chain_b;
  logic [2:0]   count_f;
  logic [2:0]   count_b;
  logic [5:0]   last_f;
  logic [5:0]   last_b;
  logic [63:0]  output_low;
  logic [63:0]  output_high;
  logic [2:0]   count_low;
  logic [2:0]   count_high;
  logic [5:0]   last_low;
  logic [5:0]   last_high;

  logic [63:0]  operand_u [4];
  logic [127:0] operand_v [4];

  // E0 forward (F2..F7), E1 backward (B6..B1), E2 outputs O3, O2, O1 and E3
  // outputs O4, O5, O6 in rounds 4 to 6. Forward lists are only ever the U
  // operand, which reads entries 0 to 3, so E0 keeps four entries.
  gcdec_ecs #(.ENTRIES(4)) u_ecs_forward (
    .clk           (unit_clk),
    .reset         (reset),
    .step_next     (step_chain_next),
    .first_next    (first_next),
    .short_list    (1'b1),
    .list_u        (operand_u[0]),
    .list_v        (operand_v[0]),
    .out_list      (chain_f),
    .out_count     (count_f),
    .out_last_cost (last_f)
  );

  gcdec_ecs #(.ENTRIES(5)) u_ecs_backward (
    .clk           (unit_clk),
    .reset         (reset),
    .step_next     (step_chain_next),
    .first_next    (first_next),
    .short_list    (round[1][ROUNDS]),
    .list_u        (operand_u[1]),
    .list_v        (operand_v[1]),
    .out_list      (chain_b),
    .out_count     (count_b),
    .out_last_cost (last_b)
  );

  gcdec_ecs #(.ENTRIES(4)) u_ecs_output_low (
    .clk           (unit_clk),
    .reset         (reset),
    .step_next     (step_output_next),
    .first_next    (first_next),
    .short_list    (1'b1),
    .list_u        (operand_u[2]),
    .list_v        (operand_v[2]),
    .out_list      (output_low),
    .out_count     (count_low),
    .out_last_cost (last_low)
  );

  gcdec_ecs #(.ENTRIES(4)) u_ecs_output_high (
    .clk           (unit_clk),
    .reset         (reset),
    .step_next     (step_output_next),
    .first_next    (first_next),
    .short_list    (1'b1),
    .list_u        (operand_u[3]),
    .list_v        (operand_v[3]),
    .out_list      (output_high),
    .out_count     (count_high),
    .out_last_cost (last_high)
  );

  // ---------------------------------------------------------------- copy clock gates
  logic head_load;
  logic second_load;
  logic third_load;
  logic head_clk;
  logic second_clk;
  logic third_clk;

  assign head_load   = clock_enable & copy_head;
  assign second_load = clock_enable & copy_second;
  assign third_load  = clock_enable & copy_third;

  gcdec_clock_gate u_gate_head (
    .clk         (unit_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  gcdec_clock_gate u_gate_second (
    .clk         (unit_clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  gcdec_clock_gate u_gate_third (
    .clk         (unit_clk),
    .enable      (third_load),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  // ---------------------------------------------------------------- intermediate lists
  // The head copies take the list that the forward and backward units have
  // just completed; in the first step of a round the operand is read from the
  // unit's own output register instead, which still holds it in that cycle.
  logic [63:0] head_f;
  logic [63:0] kept_f2;
  logic [63:0] kept_f3;
  logic [79:0] head_b;
  logic [79:0] kept_b6;
  logic [79:0] kept_b5;

  always_ff @(posedge head_clk) begin
    head_f <= chain_f;
    head_b <= chain_b;
  end

  always_ff @(posedge second_clk) begin
    kept_f2 <= chain_f;
    kept_b6 <= chain_b;
  end

  always_ff @(posedge third_clk) begin
    kept_f3 <= chain_f;
    kept_b5 <= chain_b;
  end

  logic [63:0]  previous_f;
  logic [79:0]  previous_b;
  localparam logic [47:0] PAD_INVALID = {3{ENTRY_INVALID}};

  assign previous_f = first_f ? chain_f : head_f;
  assign previous_b = first_b ? chain_b : head_b;

  // ---------------------------------------------------------------- operands
  // Round 6 runs in cycles 38 to 43 and reads lists 0, 1, 6 and 7 from the
  // tail copies.
  always_comb begin
    operand_u[0] = previous_f;
    operand_u[1] = previous_b[63:0];
    operand_v[0] = '0;
    operand_v[1] = '0;
    if (round[0][1]) operand_u[0] = lists[0][63:0];
    if (round[1][1]) operand_u[1] = lists[7][63:0];
    for (int r = 1; r < ROUNDS; r++) begin
      if (round[0][r]) operand_v[0] = operand_v[0] | lists[r];
      if (round[1][r]) operand_v[1] = operand_v[1] | lists[7 - r];
    end
    if (round[0][ROUNDS]) operand_v[0] = operand_v[0] | tail_lists[2];
    if (round[1][ROUNDS]) operand_v[1] = operand_v[1] | tail_lists[1];

    operand_u[2] = tail_lists[0][63:0];
    operand_v[2] = {PAD_INVALID, previous_b};
    if (round[2][4]) operand_u[2] = kept_f3;
    if (round[2][5]) operand_u[2] = kept_f2;

    operand_u[3] = previous_f;
    operand_v[3] = tail_lists[3];
    if (round[3][4]) operand_v[3] = {PAD_INVALID, kept_b5};
    if (round[3][5]) operand_v[3] = {PAD_INVALID, kept_b6};
  end

  // ---------------------------------------------------------------- message formatting
  // The C2V write stage holds only the relative costs, kappa and the packing.
  logic [64:0] formatted [4];
  logic [64:0] message   [4];

  logic [1:0]  format_offset;

  assign format_offset = format_late ? tail_offset : offset;

  always_comb begin
    formatted[0] = format_message(chain_f,         count_f,    last_f,    format_offset);
    formatted[1] = format_message(chain_b[63:0],   count_b,    last_b,    format_offset);
    formatted[2] = format_message(output_low,      count_low,  last_low,  format_offset);
    formatted[3] = format_message(output_high,     count_high, last_high, format_offset);
  end

  always_ff @(posedge unit_clk) begin
    if (format_chain) begin
      message[0] <= formatted[0];
      message[1] <= formatted[1];
    end
    if (format_output) begin
      message[2] <= formatted[2];
      message[3] <= formatted[3];
    end
  end

  always_comb begin
    c2v_data = '0;
    for (int e = 0; e < 4; e++) begin
      c2v_data = c2v_data | ({64{write_unit[e]}} & message[e][63:0]);
    end
  end

  // ---------------------------------------------------------------- decisions
  logic [64:0]  lookup_message;
  logic [127:0] lookup_list;
  logic [2:0]   lookup_edge;

  always_comb begin
    lookup_message = '0;
    for (int e = 0; e < 4; e++) begin
      if (prepare_unit[e]) begin
        lookup_message = lookup_message | (prepare_live ? formatted[e] : message[e]);
      end
    end

    lookup_list = '0;
    lookup_edge = '0;
    for (int k = 2; k < 6; k++) begin
      if (prepare_edge[k]) begin
        lookup_list = lookup_list | lists[k];
      end
    end
    if (prepare_edge[0]) lookup_list = lookup_list | tail_lists[0];
    if (prepare_edge[1]) lookup_list = lookup_list | tail_lists[1];
    if (prepare_edge[6]) lookup_list = lookup_list | tail_lists[2];
    if (prepare_edge[7]) lookup_list = lookup_list | tail_lists[3];
    for (int k = 0; k < 8; k++) begin
      if (prepare_edge[k]) begin
        lookup_edge = lookup_edge | 3'(k);
      end
    end
  end

  logic [3:0] lookup_check;

  assign lookup_check = prepare_late ? tail_check : check;

  gcdec_cnu_decision u_decision (
    .scan_en          (scan_en),
    .clk              (unit_clk),
    .reset            (reset),
    .clock_enable     (clock_enable),
    .prepare          (prepare),
    .prepare_edge     ({lookup_check, lookup_edge}),
    .message          (lookup_message),
    .list             (lookup_list),
    .decision_valid   (decision_valid),
    .decision_edge    (decision_edge),
    .decision_present (decision_present),
    .decision_symbol  (decision_symbol)
  );

  // ---------------------------------------------------------------- input checks
  // A check starts 36 cycles or more after the previous one.
  always_ff @(posedge unit_clk) begin
    if (!reset) begin
      if (cycle >= 6'd1 && cycle <= 6'd7) begin
        assert (v2c_valid && v2c_position == cycle[2:0] && v2c_check == check)
          else $error("gcdec_cnu: list %0d of check %0d not on consecutive cycles", cycle, check);
      end else if (v2c_valid) begin
        assert (v2c_position == 3'd0 && (cycle == 6'd0 || cycle == HEAD_LAST))
          else $error("gcdec_cnu: list %0d of check %0d outside a check's first cycles",
                      v2c_position, v2c_check);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!reset && v2c_valid) begin
      for (int j = 1; j < 8; j++) begin
        assert (entry_cost(v2c_list[16*j +: 16]) >= entry_cost(v2c_list[16*(j-1) +: 16]))
          else $error("gcdec_cnu: V2C list of edge %0d not sorted at entry %0d", v2c_position, j);
      end
    end
  end

endmodule
