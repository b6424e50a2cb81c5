// ============================================================================
// gcdec_cnu_tb.sv : unit testbench of the check-node unit
// ============================================================================

`timescale 1ns/1ps

module gcdec_cnu_tb;

  // ---------------------------------------------------------------- sizes
  localparam int MAX_CHECKS    = 256;
  localparam int MAX_STARTS    = 1024;
  localparam int LISTS         = 8;
  localparam int LEAST_SPACING = 36;
  localparam int ERROR_LIMIT   = 20;
  localparam int TAIL_CYCLES   = 8;

  // ---------------------------------------------------------------- ports
  logic         clk;
  logic         reset;
  logic         clock_enable;
  logic [1:0]   kappa_offset;
  logic         v2c_valid;
  logic [127:0] v2c_list;
  logic [3:0]   v2c_check;
  logic [2:0]   v2c_position;
  logic         c2v_write;
  logic [6:0]   c2v_address;
  logic [63:0]  c2v_data;
  logic         decision_valid;
  logic [6:0]   decision_edge;
  logic         decision_present;
  logic [9:0]   decision_symbol;

  // The unit runs on a clock gated by its own request, as in the block.
  logic gate_open;
  logic unit_clk;

  always_latch
    if (!clk)
      gate_open = clock_enable;

  assign unit_clk = clk & gate_open;

  gcdec_cnu dut (
    .clk              (unit_clk),
    .reset            (reset),
    .clock_enable     (clock_enable),
    .kappa_offset     (kappa_offset),
    .v2c_valid        (v2c_valid),
    .v2c_list         (v2c_list),
    .v2c_check        (v2c_check),
    .v2c_position     (v2c_position),
    .c2v_write        (c2v_write),
    .c2v_address      (c2v_address),
    .c2v_data         (c2v_data),
    .decision_valid   (decision_valid),
    .decision_edge    (decision_edge),
    .decision_present (decision_present),
    .decision_symbol  (decision_symbol)
  );

  // ---------------------------------------------------------------- run state
  real    period_ns;
  int     high_ps = 0;
  int     low_ps;
  int     errors;
  longint cycle;
  bit     finished;

  // ---------------------------------------------------------------- case data
  logic [31:0]  count_mem    [2];
  logic [15:0]  check_mem    [MAX_CHECKS];
  logic [127:0] list_mem     [MAX_CHECKS * LISTS];
  logic [95:0]  write_mem    [MAX_CHECKS * LISTS];
  logic [31:0]  sequence_mem [MAX_STARTS];
  int           checks;
  int           starts;
  longint       start_cycle  [MAX_STARTS];
  int           start_check  [MAX_STARTS];

  // ---------------------------------------------------------------- expected events
  // Event e is write e mod 8 of start e div 8, and its decision follows one
  // cycle after the write.
  int     events;
  int     next_write;
  int     next_decision;
  int     next_start;
  int     writes_seen;
  int     decisions_seen;
  longint last_cycle;

  function automatic int event_line(int e);
    return start_check[e / LISTS] * LISTS + e % LISTS;
  endfunction

  function automatic longint write_cycle(int e);
    return start_cycle[e / LISTS] + longint'(write_mem[event_line(e)][95:88]);
  endfunction

  function automatic string event_name(int e, bit decision);
    int    n;
    string kind;
    n    = start_check[e / LISTS];
    kind = "write";
    if (decision)
      kind = "decision";
    return $sformatf("start %0d (case check %0d, c %0d) %s %0d, address %0d, due in cycle %0d",
                     e / LISTS, n, check_mem[n][11:8], kind, e % LISTS,
                     write_mem[event_line(e)][86:80], write_cycle(e) + longint'(decision));
  endfunction

  // ---------------------------------------------------------------- reporting
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("cnu: %0d checks in %0d starts, %0d writes and %0d decisions compared, %0d errors",
             checks, starts, writes_seen, decisions_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (finished)
      $display("BENCH FAIL");
    else if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // ---------------------------------------------------------------- clock
  initial begin
    clk = 1'b0;
    wait (high_ps > 0);
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------- comparison
  // At each falling edge the outputs seen belong to the next cycle, and the
  // inputs driven now are sampled at the end of that same cycle.
  task automatic compare_cycle(input longint now);
    logic [95:0] expected;

    if ($isunknown({c2v_write, decision_valid}))
      fail("c2v_write or decision_valid unknown after reset");

    // message writes
    if (next_write < events && write_cycle(next_write) < now) begin
      fail({"missing: ", event_name(next_write, 1'b0)});
      next_write++;
    end
    if (c2v_write === 1'b1) begin
      if (next_write >= events)
        fail($sformatf("extra write of address %0d data %h after the last expected write",
                       c2v_address, c2v_data));
      else if (write_cycle(next_write) != now)
        fail($sformatf("write of address %0d data %h in cycle %0d, expected next: %s",
                       c2v_address, c2v_data, now, event_name(next_write, 1'b0)));
      else begin
        expected = write_mem[event_line(next_write)];
        if (c2v_address !== expected[86:80] || c2v_data !== expected[79:16])
          fail($sformatf("%s: got address %0d data %h, expected address %0d data %h",
                         event_name(next_write, 1'b0), c2v_address, c2v_data,
                         expected[86:80], expected[79:16]));
        writes_seen++;
        next_write++;
      end
    end

    // decisions
    if (next_decision < events && write_cycle(next_decision) + 1 < now) begin
      fail({"missing: ", event_name(next_decision, 1'b1)});
      next_decision++;
    end
    if (decision_valid === 1'b1) begin
      if (next_decision >= events)
        fail($sformatf("extra decision for edge %0d after the last expected decision", decision_edge));
      else if (write_cycle(next_decision) + 1 != now)
        fail($sformatf("decision for edge %0d in cycle %0d, expected next: %s",
                       decision_edge, now, event_name(next_decision, 1'b1)));
      else begin
        expected = write_mem[event_line(next_decision)];
        if (decision_edge !== expected[86:80] || decision_present !== expected[12]
            || (expected[12] && decision_symbol !== expected[9:0]))
          fail($sformatf("%s: got edge %0d present %b symbol %h, expected edge %0d present %b symbol %h",
                         event_name(next_decision, 1'b1), decision_edge, decision_present, decision_symbol,
                         expected[86:80], expected[12], expected[9:0]));
        decisions_seen++;
        next_decision++;
      end
    end
  endtask

  // ---------------------------------------------------------------- stimulus
  // kappa_offset holds the value of the latest started check, as the CTRL
  // field would; the lines between lists carry random values.
  task automatic drive_cycle(input longint now);
    int     current;
    int     n;
    longint offset;

    v2c_valid    = 1'b0;
    v2c_list     = {$urandom, $urandom, $urandom, $urandom};
    v2c_check    = 4'($urandom);
    v2c_position = 3'($urandom);

    while (next_start < starts && start_cycle[next_start] <= now)
      next_start++;
    current = next_start - 1;
    if (current < 0)
      return;
    n            = start_check[current];
    offset       = now - start_cycle[current];
    kappa_offset = check_mem[n][1:0];
    if (offset < longint'(LISTS)) begin
      v2c_valid    = 1'b1;
      v2c_list     = list_mem[n * LISTS + int'(offset)];
      v2c_check    = check_mem[n][11:8];
      v2c_position = 3'(offset);
    end
  endtask

  // ---------------------------------------------------------------- case files
  task automatic load_case(output bit ok);
    int gap;

    ok           = 1'b0;
    count_mem[0] = '1;
    count_mem[1] = '1;
    $readmemh("tests/cases/cnu/counts.hex", count_mem);
    if ($isunknown(count_mem[0]) || $isunknown(count_mem[1]) || count_mem[0] === '1 || count_mem[1] === '1
        || count_mem[0] == 0 || count_mem[0] > MAX_CHECKS || count_mem[1] == 0 || count_mem[1] > MAX_STARTS) begin
      fail("tests/cases/cnu/counts.hex missing, empty or too large");
      return;
    end
    checks = int'(count_mem[0]);
    starts = int'(count_mem[1]);
    for (int i = 0; i < checks * LISTS; i++)
      write_mem[i] = 'x;
    for (int i = 0; i < starts; i++)
      sequence_mem[i] = 'x;
    $readmemh("tests/cases/cnu/checks.hex", check_mem, 0, checks - 1);
    $readmemh("tests/cases/cnu/lists.hex", list_mem, 0, checks * LISTS - 1);
    $readmemh("tests/cases/cnu/writes.hex", write_mem, 0, checks * LISTS - 1);
    $readmemh("tests/cases/cnu/sequence.hex", sequence_mem, 0, starts - 1);
    if ($isunknown(write_mem[checks * LISTS - 1]) || $isunknown(list_mem[checks * LISTS - 1])
        || $isunknown(check_mem[checks - 1]) || $isunknown(sequence_mem[starts - 1])) begin
      fail("CNU case files shorter than counts.hex");
      return;
    end

    // start cycles; a start closer than the least spacing would be a protocol error
    for (int s = 0; s < starts; s++) begin
      gap            = int'(sequence_mem[s][31:16]);
      start_check[s] = int'(sequence_mem[s][15:0]);
      start_cycle[s] = (s == 0 ? 0 : start_cycle[s - 1]) + longint'(gap);
      if (start_check[s] >= checks) begin
        fail($sformatf("sequence.hex line %0d names check %0d of %0d", s, start_check[s], checks));
        return;
      end
      if (s == 0 ? gap < 1 : gap < LEAST_SPACING) begin
        fail($sformatf("sequence.hex line %0d starts a check %0d cycles after the one before", s, gap));
        return;
      end
    end
    events = starts * LISTS;
    for (int e = 1; e < events; e++)
      if (write_cycle(e) <= write_cycle(e - 1)) begin
        fail($sformatf("expected writes out of order at %s", event_name(e, 1'b0)));
        return;
      end
    ok = 1'b1;
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    bit ok;

    errors         = 0;
    cycle          = 0;
    finished       = 1'b0;
    high_ps        = 0;
    checks         = 0;
    starts         = 0;
    events         = 0;
    next_write     = 0;
    next_decision  = 0;
    next_start     = 0;
    writes_seen    = 0;
    decisions_seen = 0;
    reset          = 1'b1;
    kappa_offset   = 2'd0;
    v2c_valid      = 1'b0;
    v2c_list       = '0;
    v2c_check      = '0;
    v2c_position   = '0;

    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ps = int'(period_ns * 1000.0) - int'(period_ns * 500.0);

    load_case(ok);
    if (!ok) begin
      finish_run();
      wait (0);
    end
    last_cycle = write_cycle(events - 1) + TAIL_CYCLES;
    $display("cnu: %0d checks, %0d starts over %0d cycles", checks, starts, last_cycle);
    high_ps = int'(period_ns * 500.0);

    // reset, then the sequence
    repeat (4) @(negedge clk);
    reset = 1'b0;
    forever begin
      @(negedge clk);
      cycle++;
      compare_cycle(cycle);
      drive_cycle(cycle);
      if (cycle > last_cycle)
        break;
    end
    if (writes_seen != events || decisions_seen != events)
      fail($sformatf("%0d writes and %0d decisions of %0d arrived as expected", writes_seen, decisions_seen, events));
    finish_run();
  end

endmodule
