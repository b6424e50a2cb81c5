// ============================================================================
// gcdec_cnu_tb.sv : unit testbench of the check-node unit
// ============================================================================

`timescale 1ns/1ps

module gcdec_cnu_tb;

  // ---------------------------------------------------------------- sizes
  localparam int MAX_CHECKS   = 256;
  localparam int LISTS        = 8;
  localparam int ERROR_LIMIT  = 20;
  localparam int LEAD_CYCLES  = 8;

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
  int     spacing;
  int     errors;
  longint cycle;
  bit     finished;

  logic [31:0]  count_mem  [1];
  logic [15:0]  check_mem  [MAX_CHECKS];
  logic [127:0] list_mem   [MAX_CHECKS * LISTS];
  logic [95:0]  write_mem  [MAX_CHECKS * LISTS];
  int           checks;

  // expected events, in the order of their cycles
  int     next_write;
  int     next_decision;
  int     writes_seen;
  int     decisions_seen;
  longint last_cycle;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("cnu: %0d checks, %0d writes and %0d decisions compared, %0d errors",
             checks, writes_seen, decisions_seen, errors);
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

  // Check n presents its first list in cycle start_of(n); write and decision
  // offsets in writes.hex count from that cycle.
  function automatic longint start_of(int n);
    return longint'(LEAD_CYCLES) + longint'(n) * longint'(spacing);
  endfunction

  function automatic longint write_cycle(int line);
    return start_of(line / LISTS) + longint'(write_mem[line][95:88]);
  endfunction

  // ---------------------------------------------------------------- clock
  initial begin
    clk = 1'b0;
    wait (high_ps > 0);
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------- stimulus and comparison
  // At each falling edge the outputs seen belong to the next cycle, and the
  // inputs driven now are sampled at the end of that same cycle.
  task automatic compare_cycle(input longint now);
    logic [95:0] expected;
    int          line;

    if ($isunknown({c2v_write, decision_valid}))
      fail("c2v_write or decision_valid unknown after reset");

    // message writes
    if (next_write < checks * LISTS && write_cycle(next_write) < now) begin
      fail($sformatf("write of edge %0d due in cycle %0d did not come",
                     write_mem[next_write][87:80], write_cycle(next_write)));
      next_write++;
    end
    if (c2v_write === 1'b1) begin
      if (next_write >= checks * LISTS || write_cycle(next_write) != now)
        fail($sformatf("unexpected write of edge %0d", c2v_address));
      else begin
        expected = write_mem[next_write];
        if (c2v_address !== expected[86:80] || c2v_data !== expected[79:16])
          fail($sformatf("check %0d write %0d: edge %0d data %h, expected edge %0d data %h",
                         next_write / LISTS, next_write % LISTS, c2v_address, c2v_data,
                         expected[86:80], expected[79:16]));
        writes_seen++;
        next_write++;
      end
    end

    // decisions, one cycle after their write
    if (next_decision < checks * LISTS && write_cycle(next_decision) + 1 < now) begin
      fail($sformatf("decision of edge %0d due in cycle %0d did not come",
                     write_mem[next_decision][87:80], write_cycle(next_decision) + 1));
      next_decision++;
    end
    if (decision_valid === 1'b1) begin
      line = next_decision;
      if (line >= checks * LISTS || write_cycle(line) + 1 != now)
        fail($sformatf("unexpected decision for edge %0d", decision_edge));
      else begin
        expected = write_mem[line];
        if (decision_edge !== expected[86:80] || decision_present !== expected[12]
            || (expected[12] && decision_symbol !== expected[9:0]))
          fail($sformatf("check %0d decision %0d: edge %0d present %b symbol %h, expected edge %0d present %b symbol %h",
                         line / LISTS, line % LISTS, decision_edge, decision_present, decision_symbol,
                         expected[86:80], expected[12], expected[9:0]));
        decisions_seen++;
        next_decision++;
      end
    end
  endtask

  task automatic drive_cycle(input longint now);
    int     n;
    longint offset;
    v2c_valid    = 1'b0;
    v2c_list     = {$urandom, $urandom, $urandom, $urandom};
    v2c_check    = 4'($urandom);
    v2c_position = 3'($urandom);
    if (now < start_of(0))
      return;
    n      = int'((now - start_of(0)) / longint'(spacing));
    offset = now - start_of(n);
    if (n >= checks)
      return;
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
    ok           = 1'b0;
    count_mem[0] = '1;
    $readmemh("tests/cases/cnu/counts.hex", count_mem);
    if (count_mem[0] === '1 || $isunknown(count_mem[0]) || count_mem[0] == 0 || count_mem[0] > MAX_CHECKS) begin
      fail("tests/cases/cnu/counts.hex missing, empty or too large");
      return;
    end
    checks = int'(count_mem[0]);
    for (int i = 0; i < checks * LISTS; i++)
      write_mem[i] = 'x;
    $readmemh("tests/cases/cnu/checks.hex", check_mem, 0, checks - 1);
    $readmemh("tests/cases/cnu/lists.hex", list_mem, 0, checks * LISTS - 1);
    $readmemh("tests/cases/cnu/writes.hex", write_mem, 0, checks * LISTS - 1);
    if ($isunknown(write_mem[checks * LISTS - 1]) || $isunknown(list_mem[checks * LISTS - 1])
        || $isunknown(check_mem[checks - 1])) begin
      fail("CNU case files shorter than counts.hex");
      return;
    end
    for (int i = 1; i < checks * LISTS; i++)
      if (write_cycle(i) <= write_cycle(i - 1))
        fail($sformatf("writes.hex line %0d is not later than the line before", i));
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
    next_write     = 0;
    next_decision  = 0;
    writes_seen    = 0;
    decisions_seen = 0;
    reset          = 1'b1;
    kappa_offset   = 2'd0;
    v2c_valid      = 1'b0;
    v2c_list       = '0;
    v2c_check      = '0;
    v2c_position   = '0;

    period_ns = 1.111;
    spacing   = 50;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("spacing=%d", spacing));
    low_ps = int'(period_ns * 1000.0) - int'(period_ns * 500.0);

    load_case(ok);
    if (!ok) begin
      finish_run();
      wait (0);
    end
    last_cycle = write_cycle(checks * LISTS - 1) + 8;
    $display("cnu: %0d checks, first lists %0d cycles apart", checks, spacing);
    high_ps = int'(period_ns * 500.0);

    // reset, then the checks back to back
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
    if (next_write != checks * LISTS || next_decision != checks * LISTS)
      fail($sformatf("%0d writes and %0d decisions of %0d arrived", next_write, next_decision, checks * LISTS));
    finish_run();
  end

endmodule
