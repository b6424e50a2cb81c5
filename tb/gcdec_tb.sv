// ============================================================================
// gcdec_tb.sv : self-checking top-level testbench of gcdec
// ============================================================================

`timescale 1ns/1ps

module gcdec_tb;

  // ---------------------------------------------------------------- sizes and limits
  localparam int     BEATS_PER_CODEWORD = 576;
  localparam int     MAX_BEATS          = 16384;
  localparam int     MAX_CODEWORDS      = 64;
  localparam longint MAX_CYCLES         = 300000;
  localparam longint STALL_LIMIT        = 30000;
  localparam int     ERROR_LIMIT        = 20;
  localparam longint SHOW_DELAY         = 8;
  localparam int     AXI_TIMEOUT        = 500;
  localparam longint ACCEPT_LIMIT       = 8;

  // ---------------------------------------------------------------- register map
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h00C;
  localparam logic [11:0] ADDR_CW_COUNT      = 12'h010;
  localparam logic [11:0] ADDR_UNCORR_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_FRAME_COUNT   = 12'h018;
  localparam logic [11:0] ADDR_OUTER_COUNT   = 12'h01C;
  localparam logic [11:0] ADDR_ITER_COUNT    = 12'h020;
  localparam logic [11:0] ADDR_WEAK_FLIPS    = 12'h024;
  localparam logic [11:0] ADDR_STRONG_FLIPS  = 12'h028;
  localparam logic [11:0] ADDR_LAST_STATUS   = 12'h02C;

  localparam logic [31:0] ID_VALUE   = 32'h4743_0001;
  localparam logic [31:0] CTRL_RESET = 32'h0002_6088;
  // Bits 31:28 are the reserved threshold field, which this revision is taken
  // to hold at zero like every other unlisted bit.
  localparam logic [31:0] CTRL_MASK  = 32'h0003_FFFF;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ---------------------------------------------------------------- ports
  logic        clk;
  logic        axi_phase;
  logic        rst_n;
  logic        axi_rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        in_valid;
  logic        in_ready;
  logic        in_first;
  logic [7:0]  in_id;
  logic [63:0] in_hard;
  logic [63:0] in_rel;

  logic        out_valid;
  logic        out_ready;
  logic        out_first;
  logic        out_last;
  logic [7:0]  out_id;
  logic [7:0]  out_status;
  logic [63:0] out_data;

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  gcdec dut (
    .clk           (clk),
    .axi_phase     (axi_phase),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_first      (in_first),
    .in_id         (in_id),
    .in_hard       (in_hard),
    .in_rel        (in_rel),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_id        (out_id),
    .out_status    (out_status),
    .out_data      (out_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // ---------------------------------------------------------------- run state
  string   test_name;
  int      seed;
  real     period_ns;
  int      period_ps = 0;
  int      high_ps;
  int      low_ps;
  int      errors;
  longint  cycle;
  bit      finished;
  longint  accept_delay_max;

  // ---------------------------------------------------------------- random numbers
  // A private generator keeps stimulus identical in every simulator and
  // independent of any reseeding of the built-in one.
  logic [31:0] rng_state;

  function automatic logic [31:0] rand32();
    logic [31:0] x;
    x = rng_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state = x;
    return x;
  endfunction

  function automatic int rand_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(rand32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------- reporting
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("run %s seed %0d ended at cycle %0d with %0d errors", test_name, seed, cycle, errors);
    $display("ingest: longest wait of a free and offered beat %0d cycles", accept_delay_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // An error found in the time step of $finish still turns the verdict.
  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (finished)
      $display("BENCH FAIL");
    else if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // ---------------------------------------------------------------- case data
  logic [139:0] beat_mem   [MAX_BEATS];
  logic [79:0]  expect_mem [MAX_BEATS];
  logic [95:0]  cw_mem     [MAX_CODEWORDS];
  logic [31:0]  count_mem  [3];
  int           beat_total;
  int           expect_total;
  int           cw_total;
  int           cw_first_beat [MAX_CODEWORDS + 1];

  function automatic logic [31:0] cw_ctrl(int k);
    return cw_mem[k][95:64];
  endfunction

  function automatic logic [7:0] cw_status(int k);
    return cw_mem[k][63:56];
  endfunction

  function automatic logic [7:0] cw_id(int k);
    return cw_mem[k][55:48];
  endfunction

  // Appends one case folder to the loaded sequence and cross-checks its
  // framing against the rule of the specification.
  task automatic load_case(input string name);
    string folder;
    int    beats;
    int    outputs;
    int    codewords;
    int    open_count;
    int    k;
    bit    open;

    folder = {"tests/cases/", name, "/"};
    count_mem[0] = '1;
    count_mem[1] = '1;
    count_mem[2] = '1;
    $readmemh({folder, "counts.hex"}, count_mem);
    if (count_mem[0] === '1 || count_mem[2] === '1 || $isunknown(count_mem[0])) begin
      fail({"case ", name, " has no readable counts.hex"});
      finish_run();
      return;
    end
    beats     = int'(count_mem[0]);
    outputs   = int'(count_mem[1]);
    codewords = int'(count_mem[2]);
    if (beat_total + beats > MAX_BEATS || expect_total + outputs > MAX_BEATS
        || cw_total + codewords > MAX_CODEWORDS) begin
      fail({"case ", name, " does not fit the bench's arrays"});
      finish_run();
      return;
    end
    if (outputs != codewords * BEATS_PER_CODEWORD)
      fail($sformatf("case %s: %0d output beats for %0d codewords", name, outputs, codewords));

    for (int i = 0; i < beats; i++)
      beat_mem[beat_total + i] = 'x;
    for (int i = 0; i < outputs; i++)
      expect_mem[expect_total + i] = 'x;
    for (int i = 0; i < codewords; i++)
      cw_mem[cw_total + i] = 'x;
    $readmemh({folder, "beats.hex"}, beat_mem, beat_total, beat_total + beats - 1);
    $readmemh({folder, "expect.hex"}, expect_mem, expect_total, expect_total + outputs - 1);
    $readmemh({folder, "codewords.hex"}, cw_mem, cw_total, cw_total + codewords - 1);
    if ($isunknown(beat_mem[beat_total + beats - 1]) || $isunknown(expect_mem[expect_total + outputs - 1])
        || $isunknown(cw_mem[cw_total + codewords - 1]))
      fail({"case ", name, " is shorter than its counts.hex"});

    // framing rule applied to the input stream
    open       = 1'b0;
    open_count = 0;
    k          = cw_total - 1;
    for (int i = beat_total; i < beat_total + beats; i++) begin
      if (beat_mem[i][136] || !open) begin
        k++;
        if (k >= cw_total + codewords) begin
          fail($sformatf("case %s: more codewords start than codewords.hex lists", name));
          break;
        end
        cw_first_beat[k] = i;
        open             = 1'b1;
        open_count       = 0;
      end
      open_count++;
      if (open_count == BEATS_PER_CODEWORD)
        open = 1'b0;
    end
    if (k != cw_total + codewords - 1)
      fail($sformatf("case %s: %0d codewords start, codewords.hex lists %0d", name, k - cw_total + 1, codewords));
    cw_first_beat[cw_total + codewords] = beat_total + beats;
    for (int i = cw_total; i < cw_total + codewords; i++)
      if (cw_first_beat[i + 1] - cw_first_beat[i] != int'(cw_mem[i][15:0]))
        fail($sformatf("case %s: codeword %0d has %0d beats, codewords.hex says %0d",
                       name, i, cw_first_beat[i + 1] - cw_first_beat[i], cw_mem[i][15:0]));
    for (int i = expect_total; i < expect_total + outputs; i++)
      if (expect_mem[i][79:64] !== {cw_status(i / BEATS_PER_CODEWORD), cw_id(i / BEATS_PER_CODEWORD)})
        fail($sformatf("case %s: expect.hex line %0d disagrees with codewords.hex", name, i - expect_total));

    beat_total   += beats;
    expect_total += outputs;
    cw_total     += codewords;
    $display("case %s: %0d beats, %0d codewords", name, beats, codewords);
  endtask

  // ---------------------------------------------------------------- sequence state
  // A sequence is the loaded stream from its first beat; a core reset restarts it.
  int     seq_in_beats;
  int     seq_out_beats;
  int     seq_started;
  int     seq_left;
  int     track_count;
  bit     track_open;
  longint t_first_in  [MAX_CODEWORDS];
  longint t_last_in   [MAX_CODEWORDS];
  longint t_first_out [MAX_CODEWORDS];
  longint t_last_out  [MAX_CODEWORDS];
  longint t_row_out   [MAX_CODEWORDS][64];
  longint offer_cycle;
  longint core_off_cycle;
  int     count_base;
  int     framing_base;
  int     mismatches;

  // ---------------------------------------------------------------- stimulus controls
  bit     drive_enable;
  int     junk_cycles;
  bit     isolate;
  int     outer_first;
  int     outer_end;
  int     in_gap_percent;
  int     offer_index;
  int     ctrl_granted;
  bit     ctrl_scheduler_on;
  int     out_mode;
  int     out_gap_percent;
  int     hold_beat;
  int     b_stall;
  int     r_stall;
  int     axi_ready_gap_percent;

  localparam int OUT_ALWAYS = 0;
  localparam int OUT_RANDOM = 1;

  // ---------------------------------------------------------------- monitor state
  event   core_tick;
  event   axi_tick;
  realtime axi_tick_time;
  bit     axi_edge_prev;
  bit     phase_sampled;

  bit     in_fire;
  bit     out_fire;
  bit     aw_fire;
  bit     w_fire;
  bit     b_fire;
  bit     ar_fire;
  bit     r_fire;

  // snapshot of the outputs taken in the previous negative phase
  logic        p_in_ready;
  logic        p_out_valid;
  logic        p_out_first;
  logic        p_out_last;
  logic [7:0]  p_out_id;
  logic [7:0]  p_out_status;
  logic [63:0] p_out_data;
  logic        p_awready;
  logic        p_wready;
  logic        p_bvalid;
  logic [1:0]  p_bresp;
  logic        p_arready;
  logic        p_rvalid;
  logic [31:0] p_rdata;
  logic [1:0]  p_rresp;

  // reset tracking: runs of edges at which each reset input was low or high
  int     core_low_run;
  int     core_high_run;
  int     core_last_low_run;
  bit     core_on;
  bit     core_off;
  bit     core_seen;
  int     core_reset_count;
  int     axi_low_run;
  int     axi_high_run;
  int     axi_last_low_run;
  bit     axi_on;
  bit     axi_off;
  bit     axi_seen;
  int     axi_reset_count;

  // register port model
  bit          m_aw_held;
  bit          m_w_held;
  bit          m_b_pending;
  bit          m_r_pending;
  logic [11:0] m_awaddr;
  logic [31:0] m_wdata;
  logic [3:0]  m_wstrb;
  logic [1:0]  m_bresp_expect;
  bit          m_r_known;
  logic [31:0] m_rdata_expect;
  logic [1:0]  m_rresp_expect;
  bit          m_b_seen;
  logic [1:0]  m_bresp_seen;
  bit          m_r_seen;
  logic [31:0] m_rdata_seen;
  logic [1:0]  m_rresp_seen;
  logic [31:0] ctrl_model;
  logic [1:0]  b_captured_resp;
  logic [31:0] r_captured_data;
  logic [1:0]  r_captured_resp;
  int          read_at_effect;
  longint      last_clear_cycle;

  function automatic bit address_mapped(logic [11:0] address);
    return address[11:2] <= 10'd11 && address[1:0] == 2'b00;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // ---------------------------------------------------------------- clock and phase
  initial begin
    clk = 1'b0;
    wait (period_ps > 0);
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // The bench's copy of the clock gate's enable register: clk_axi rises at a
  // clk edge when axi_phase was high at the edge before.
  always @(posedge clk) begin
    axi_edge_prev <= phase_sampled;
    phase_sampled <= axi_phase;
  end

  // ---------------------------------------------------------------- outputs between edges
  // Every port is registered, so no output may move between a falling edge and
  // the next rising edge, whatever the inputs or resets do meanwhile.
  initial begin
    wait (period_ps > 0);
    forever begin
      @(negedge clk);
      #((low_ps * 3 / 4) * 1ps);
      if (core_seen && axi_seen && !finished) begin
        if (in_ready !== p_in_ready || out_valid !== p_out_valid || out_first !== p_out_first
            || out_last !== p_out_last || out_data !== p_out_data || out_id !== p_out_id
            || out_status !== p_out_status)
          fail("a core port output changed between clock edges");
        if (s_axi_awready !== p_awready || s_axi_wready !== p_wready || s_axi_bvalid !== p_bvalid
            || s_axi_bresp !== p_bresp || s_axi_arready !== p_arready || s_axi_rvalid !== p_rvalid
            || s_axi_rdata !== p_rdata || s_axi_rresp !== p_rresp)
          fail("an AXI port output changed between clock edges");
      end
    end
  end

  // ---------------------------------------------------------------- monitor
  // Inputs are driven and outputs sampled at falling edges, so the transfer at
  // a rising edge is decided from the values seen in the phase before it.
  initial begin
    wait (period_ps > 0);
    forever begin
      @(negedge clk);
      cycle++;
      monitor_core();
      if (axi_edge_prev)
        monitor_axi();
      else if (axi_seen)
        check_axi_hold();
      take_snapshot();
      axi_phase = ~axi_phase;
      ->core_tick;
      if (axi_edge_prev) begin
        axi_tick_time = $realtime;
        ->axi_tick;
      end
    end
  end

  task automatic take_snapshot();
    p_in_ready   = in_ready;
    p_out_valid  = out_valid;
    p_out_first  = out_first;
    p_out_last   = out_last;
    p_out_id     = out_id;
    p_out_status = out_status;
    p_out_data   = out_data;
    p_awready    = s_axi_awready;
    p_wready     = s_axi_wready;
    p_bvalid     = s_axi_bvalid;
    p_bresp      = s_axi_bresp;
    p_arready    = s_axi_arready;
    p_rvalid     = s_axi_rvalid;
    p_rdata      = s_axi_rdata;
    p_rresp      = s_axi_rresp;
  endtask

  // ---------------------------------------------------------------- core side
  task automatic monitor_core();
    bit was_on;

    // reset state after this edge
    was_on = core_on;
    if (rst_n === 1'b0) begin
      core_low_run++;
      core_high_run = 0;
    end else begin
      if (core_high_run == 0)
        core_last_low_run = core_low_run;
      core_low_run = 0;
      core_high_run++;
    end
    core_on  = core_low_run >= 3 || (core_high_run == 1 && core_last_low_run >= 3);
    core_off = core_high_run >= 3;
    if (core_high_run == 3)
      core_off_cycle = cycle;
    if (core_on && !was_on) begin
      core_seen = 1'b1;
      core_reset_count++;
    end

    // transfers at this edge
    in_fire  = core_seen && in_valid === 1'b1 && p_in_ready === 1'b1;
    out_fire = core_seen && p_out_valid === 1'b1 && out_ready === 1'b1;

    if (!core_seen)
      return;

    // nothing unknown on control outputs once the reset has acted
    if ($isunknown({in_ready, out_valid, out_first, out_last}))
      fail("a core control output is unknown");
    if (out_valid === 1'b1 && $isunknown({out_id, out_status, out_data}))
      fail("out_valid is high with unknown data");

    // a port in reset neither accepts nor offers
    if (core_on && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("in_ready %b out_valid %b during the core reset", in_ready, out_valid));

    // an offered beat stays with stable content until taken
    if (core_off && p_out_valid === 1'b1 && !out_fire) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell before the beat was taken");
      else if (out_data !== p_out_data || out_id !== p_out_id || out_status !== p_out_status
               || out_first !== p_out_first || out_last !== p_out_last)
        fail("an offered output beat changed before it was taken");
    end

    if (in_fire)
      accept_input();
    if (out_fire)
      check_output();
  endtask

  task automatic accept_input();
    int k;
    if (offer_index != seq_in_beats)
      fail($sformatf("bench offered beat %0d while %0d were taken", offer_index, seq_in_beats));
    if (in_first === 1'b1 || !track_open) begin
      if (seq_started < MAX_CODEWORDS)
        t_first_in[seq_started] = cycle;
      seq_started++;
      track_open  = 1'b1;
      track_count = 0;
    end
    k = seq_started - 1;
    if (k < MAX_CODEWORDS)
      t_last_in[k] = cycle;
    check_accept_delay(k, track_count / 9);
    track_count++;
    if (track_count == BEATS_PER_CODEWORD)
      track_open = 1'b0;
    seq_in_beats++;
  endtask

  // A beat may wait only while its slot row is still held by the codeword two
  // before it, which shares the slot. Once the output port has taken the
  // last beat of that row, the output has read it, so the beat is taken
  // within ACCEPT_LIMIT cycles of that, of its offer and of the core reset.
  task automatic check_accept_delay(input int k, input int row);
    longint since;
    longint delay;
    if (!core_off)
      return;
    since = offer_cycle > core_off_cycle ? offer_cycle : core_off_cycle;
    if (k >= 2 && k - 2 < MAX_CODEWORDS) begin
      if (t_row_out[k - 2][row] < 0)
        return;
      if (t_row_out[k - 2][row] > since)
        since = t_row_out[k - 2][row];
    end
    delay = cycle - since;
    if (delay > accept_delay_max)
      accept_delay_max = delay;
    if (delay > ACCEPT_LIMIT)
      fail($sformatf("codeword %0d row %0d: beat taken %0d cycles after its row was free and offered",
                     k, row, delay));
  endtask

  task automatic check_output();
    int          index;
    int          codeword;
    int          position;
    logic [79:0] expected;

    index    = seq_out_beats;
    codeword = index / BEATS_PER_CODEWORD;
    position = index % BEATS_PER_CODEWORD;
    if (index >= expect_total) begin
      fail($sformatf("output beat %0d beyond the %0d expected (id %h status %h)",
                     index, expect_total, p_out_id, p_out_status));
      seq_out_beats++;
      return;
    end
    expected = expect_mem[index];
    if (p_out_data !== expected[63:0] || p_out_id !== expected[71:64] || p_out_status !== expected[79:72]
        || p_out_first !== (position == 0) || p_out_last !== (position == BEATS_PER_CODEWORD - 1)) begin
      mismatches++;
      if (mismatches <= 8)
        fail($sformatf("codeword %0d beat %0d: got status %h id %h first %b last %b data %h, expected status %h id %h first %b last %b data %h",
                       codeword, position, p_out_status, p_out_id, p_out_first, p_out_last, p_out_data,
                       expected[79:72], expected[71:64], position == 0, position == BEATS_PER_CODEWORD - 1,
                       expected[63:0]));
      else
        errors++;
    end
    if (position % 9 == 8 && codeword < MAX_CODEWORDS)
      t_row_out[codeword][position / 9] = cycle;
    if (position == 0)
      t_first_out[codeword] = cycle;
    if (position == BEATS_PER_CODEWORD - 1) begin
      t_last_out[codeword] = cycle;
      seq_left++;
    end
    seq_out_beats++;
  endtask

  // ---------------------------------------------------------------- register side
  task automatic check_axi_hold();
    if (s_axi_awready !== p_awready || s_axi_wready !== p_wready || s_axi_bvalid !== p_bvalid
        || s_axi_bresp !== p_bresp || s_axi_arready !== p_arready || s_axi_rvalid !== p_rvalid
        || s_axi_rdata !== p_rdata || s_axi_rresp !== p_rresp)
      fail("an AXI output changed at a clk edge that is not a clk_axi edge");
  endtask

  task automatic monitor_axi();
    bit          was_on;
    bit          was_off;
    bit          effect;
    logic [31:0] mask;

    was_on  = axi_on;
    was_off = axi_off;
    if (axi_rst_n === 1'b0) begin
      axi_low_run++;
      axi_high_run = 0;
    end else begin
      if (axi_high_run == 0)
        axi_last_low_run = axi_low_run;
      axi_low_run = 0;
      axi_high_run++;
    end
    axi_on  = axi_low_run >= 3 || (axi_high_run == 1 && axi_last_low_run >= 3);
    axi_off = axi_high_run >= 3;

    aw_fire = axi_seen && s_axi_awvalid === 1'b1 && p_awready === 1'b1;
    w_fire  = axi_seen && s_axi_wvalid === 1'b1 && p_wready === 1'b1;
    ar_fire = axi_seen && s_axi_arvalid === 1'b1 && p_arready === 1'b1;
    b_fire  = axi_seen && p_bvalid === 1'b1 && s_axi_bready === 1'b1;
    r_fire  = axi_seen && p_rvalid === 1'b1 && s_axi_rready === 1'b1;

    if (axi_on) begin
      if (!was_on) begin
        axi_seen = 1'b1;
        axi_reset_count++;
      end
      m_aw_held   = 1'b0;
      m_w_held    = 1'b0;
      m_b_pending = 1'b0;
      m_r_pending = 1'b0;
      m_b_seen    = 1'b0;
      m_r_seen    = 1'b0;
      ctrl_model  = CTRL_RESET;
    end
    if (!axi_seen)
      return;

    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail("an AXI control output is unknown");
    if (axi_on && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      fail("an AXI ready or valid output is high during the AXI reset");
    if (axi_on)
      return;

    // handshake rules of the register port, judged on the values before this
    // edge, so only where the reset had certainly ended before it
    if (was_off) begin
      if (p_awready !== (!m_aw_held && !m_b_pending))
        fail($sformatf("s_axi_awready %b with address held %b, response pending %b", p_awready, m_aw_held, m_b_pending));
      if (p_wready !== (!m_w_held && !m_b_pending))
        fail($sformatf("s_axi_wready %b with data held %b, response pending %b", p_wready, m_w_held, m_b_pending));
      if (p_bvalid !== m_b_pending)
        fail($sformatf("s_axi_bvalid %b where the write response is due %b", p_bvalid, m_b_pending));
      if (p_rvalid !== m_r_pending)
        fail($sformatf("s_axi_rvalid %b where the read response is due %b", p_rvalid, m_r_pending));
      if (s_axi_arvalid === 1'b1 && p_arready !== !m_r_pending)
        fail($sformatf("s_axi_arready %b with a read response pending %b", p_arready, m_r_pending));
    end
    if (p_bvalid === 1'b1) begin
      if ($isunknown(p_bresp))
        fail("s_axi_bresp unknown with s_axi_bvalid");
      if (m_b_seen && p_bresp !== m_bresp_seen)
        fail("s_axi_bresp changed before the response was taken");
      m_b_seen     = 1'b1;
      m_bresp_seen = p_bresp;
    end
    if (p_rvalid === 1'b1) begin
      if ($isunknown({p_rdata, p_rresp}))
        fail("s_axi_rdata or s_axi_rresp unknown with s_axi_rvalid");
      if (m_r_seen && (p_rdata !== m_rdata_seen || p_rresp !== m_rresp_seen))
        fail("the read response changed before it was taken");
      m_r_seen     = 1'b1;
      m_rdata_seen = p_rdata;
      m_rresp_seen = p_rresp;
    end

    // responses taken at this edge
    if (b_fire) begin
      b_captured_resp = p_bresp;
      if (p_bresp !== m_bresp_expect)
        fail($sformatf("write response %b, expected %b", p_bresp, m_bresp_expect));
      m_b_pending = 1'b0;
      m_b_seen    = 1'b0;
    end
    if (r_fire) begin
      r_captured_data = p_rdata;
      r_captured_resp = p_rresp;
      if (p_rresp !== m_rresp_expect)
        fail($sformatf("read response %b, expected %b", p_rresp, m_rresp_expect));
      if (m_r_known && p_rdata !== m_rdata_expect)
        fail($sformatf("read data %h, expected %h", p_rdata, m_rdata_expect));
      m_r_pending = 1'b0;
      m_r_seen    = 1'b0;
    end

    // a read takes the value from before a write that acts at the same edge
    effect = m_aw_held && m_w_held;
    if (ar_fire) begin
      m_r_pending    = 1'b1;
      m_r_known      = 1'b1;
      m_rresp_expect = address_mapped(s_axi_araddr) ? RESP_OKAY : RESP_SLVERR;
      m_rdata_expect = '0;
      case (s_axi_araddr)
        ADDR_ID:   m_rdata_expect = ID_VALUE;
        ADDR_CTRL: m_rdata_expect = ctrl_model;
        ADDR_COUNTER_CLEAR: m_rdata_expect = '0;
        default:   m_r_known = !address_mapped(s_axi_araddr);
      endcase
      if (effect)
        read_at_effect++;
    end
    if (effect) begin
      m_aw_held      = 1'b0;
      m_w_held       = 1'b0;
      m_b_pending    = 1'b1;
      m_bresp_expect = address_mapped(m_awaddr) ? RESP_OKAY : RESP_SLVERR;
      mask           = strobe_mask(m_wstrb);
      if (m_awaddr == ADDR_CTRL)
        ctrl_model = ((ctrl_model & ~mask) | (m_wdata & mask)) & CTRL_MASK;
      if (m_awaddr == ADDR_COUNTER_CLEAR && m_wstrb[0] && m_wdata[0])
        last_clear_cycle = cycle;
    end
    if (aw_fire) begin
      m_aw_held = 1'b1;
      m_awaddr  = s_axi_awaddr;
    end
    if (w_fire) begin
      m_w_held = 1'b1;
      m_wdata  = s_axi_wdata;
      m_wstrb  = s_axi_wstrb;
    end
  endtask

  // ---------------------------------------------------------------- ingest driver
  function automatic bit may_offer(int index);
    int k;
    if (!drive_enable || index >= beat_total)
      return 1'b0;
    for (k = 0; k < cw_total; k++)
      if (cw_first_beat[k] == index)
        break;
    if (k == cw_total)
      return 1'b1;
    if (ctrl_scheduler_on && ctrl_granted < k)
      return 1'b0;
    if (isolate && k > 0 && (seq_left < k || cycle < t_last_out[k - 1] + 16))
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic drive_idle_input();
    logic [31:0] word;
    in_valid = 1'b0;
    word     = rand32();
    in_first = word[0];
    in_id    = word[15:8];
    in_hard  = {rand32(), rand32()};
    in_rel   = {rand32(), rand32()};
  endtask

  initial begin : ingest_driver
    wait (period_ps > 0);
    forever begin
      @(core_tick);
      if (in_fire)
        offer_index = -1;
      if (junk_cycles > 0) begin
        junk_cycles--;
        drive_idle_input();
        in_valid = rand32() % 2 == 0;
      end else if (offer_index < 0) begin
        if (may_offer(seq_in_beats) && !chance(in_gap_percent)) begin
          offer_index = seq_in_beats;
          offer_cycle = cycle;
          in_valid    = 1'b1;
          in_first    = beat_mem[offer_index][136];
          in_id       = beat_mem[offer_index][135:128];
          in_hard     = beat_mem[offer_index][127:64];
          in_rel      = beat_mem[offer_index][63:0];
        end else
          drive_idle_input();
      end
    end
  end

  // ---------------------------------------------------------------- output ready driver
  initial begin : output_driver
    wait (period_ps > 0);
    forever begin
      @(core_tick);
      case (out_mode)
        OUT_ALWAYS: out_ready = 1'b1;
        OUT_RANDOM: out_ready = !chance(out_gap_percent);
        default:    out_ready = 1'b0;
      endcase
      if (hold_beat >= 0 && seq_out_beats >= hold_beat)
        out_ready = 1'b0;
    end
  end

  // ---------------------------------------------------------------- AXI response ready driver
  int b_wait;
  int r_wait;

  initial begin : response_driver
    wait (period_ps > 0);
    forever begin
      @(axi_tick);
      b_wait = (s_axi_bvalid === 1'b1 && !b_fire) ? b_wait + 1 : 0;
      r_wait = (s_axi_rvalid === 1'b1 && !r_fire) ? r_wait + 1 : 0;
      s_axi_bready = b_wait >= b_stall && !chance(axi_ready_gap_percent);
      s_axi_rready = r_wait >= r_stall && !chance(axi_ready_gap_percent);
    end
  end

  // ---------------------------------------------------------------- watchdog
  initial begin : watchdog
    longint last_progress;
    int     last_out;
    wait (period_ps > 0);
    last_progress = 0;
    last_out      = 0;
    forever begin
      @(core_tick);
      if (seq_out_beats != last_out || seq_in_beats == 0 || seq_out_beats >= expect_total) begin
        last_out      = seq_out_beats;
        last_progress = cycle;
      end
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no output beat for %0d cycles (%0d of %0d taken)",
                       STALL_LIMIT, seq_out_beats, expect_total));
        finish_run();
      end
      if (cycle > MAX_CYCLES) begin
        fail("watchdog: run longer than its cycle limit");
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------- AXI master
  bit axi_busy;

  task automatic axi_wait(inout int ticks, input string what);
    @(axi_tick);
    ticks++;
    if (ticks > AXI_TIMEOUT) begin
      fail({"watchdog: AXI ", what, " not answered"});
      finish_run();
    end
  endtask

  task automatic wait_axi_cycle();
    if (axi_tick_time != $realtime)
      @(axi_tick);
  endtask

  task automatic axi_lock();
    wait_axi_cycle();
    while (axi_busy)
      @(axi_tick);
    axi_busy = 1'b1;
  endtask

  task automatic axi_unlock();
    axi_busy = 1'b0;
  endtask

  task automatic idle_ar();
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'(rand32());
  endtask

  task automatic idle_aw();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 12'(rand32());
  endtask

  task automatic idle_w();
    s_axi_wvalid = 1'b0;
    s_axi_wdata  = rand32();
    s_axi_wstrb  = 4'(rand32());
  endtask

  // Read channel transfer; the caller holds the lock and stands in a clk_axi
  // cycle. With hold set, the request is kept through an AXI reset.
  task automatic axi_read_raw(input logic [11:0] address, input bit hold,
                              output logic [31:0] data, output logic [1:0] resp,
                              output longint accepted, output bit ok);
    int start_resets;
    int ticks;
    start_resets  = axi_reset_count;
    ticks         = 0;
    ok            = 1'b0;
    accepted      = -1;
    data          = 'x;
    resp          = 'x;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    forever begin
      axi_wait(ticks, "read address");
      if (ar_fire) begin
        accepted = cycle;
        break;
      end
      if (!hold && axi_reset_count != start_resets) begin
        idle_ar();
        return;
      end
    end
    idle_ar();
    start_resets = axi_reset_count;
    forever begin
      axi_wait(ticks, "read response");
      if (r_fire) begin
        data = r_captured_data;
        resp = r_captured_resp;
        ok   = 1'b1;
        return;
      end
      if (axi_reset_count != start_resets)
        return;
    end
  endtask

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int aw_delay, input int w_delay, input bit hold,
                               output logic [1:0] resp, output bit ok);
    int start_resets;
    int ticks;
    bit aw_done;
    bit w_done;
    int ticks_aw;
    int ticks_w;
    start_resets = axi_reset_count;
    ticks        = 0;
    ticks_aw     = 0;
    ticks_w      = 0;
    ok           = 1'b0;
    resp         = 'x;
    aw_done      = 1'b0;
    w_done       = 1'b0;
    fork
      begin
        repeat (aw_delay) @(axi_tick);
        s_axi_awaddr  = address;
        s_axi_awvalid = 1'b1;
        forever begin
          axi_wait(ticks_aw, "write address");
          if (aw_fire) begin
            aw_done = 1'b1;
            break;
          end
          if (!hold && axi_reset_count != start_resets)
            break;
        end
        idle_aw();
      end
      begin
        repeat (w_delay) @(axi_tick);
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
        s_axi_wvalid = 1'b1;
        forever begin
          axi_wait(ticks_w, "write data");
          if (w_fire) begin
            w_done = 1'b1;
            break;
          end
          if (!hold && axi_reset_count != start_resets)
            break;
        end
        idle_w();
      end
    join
    if (!aw_done || !w_done)
      return;
    start_resets = axi_reset_count;
    forever begin
      axi_wait(ticks, "write response");
      if (b_fire) begin
        resp = b_captured_resp;
        ok   = 1'b1;
        return;
      end
      if (axi_reset_count != start_resets)
        return;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output longint accepted, output bit ok);
    axi_lock();
    axi_read_raw(address, 1'b0, data, resp, accepted, ok);
    axi_unlock();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, output bit ok);
    axi_lock();
    axi_write_raw(address, data, strobe, 0, 0, 1'b0, resp, ok);
    axi_unlock();
  endtask

  // Read whose completion is required; the monitor checks known values.
  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output longint accepted);
    logic [1:0] resp;
    bit         ok;
    axi_read(address, data, resp, accepted, ok);
    if (!ok)
      fail($sformatf("read of %h did not complete", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] resp;
    bit         ok;
    axi_write(address, data, strobe, resp, ok);
    if (!ok)
      fail($sformatf("write of %h did not complete", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    longint      accepted;
    read_register(address, data, accepted);
    if (data !== value)
      fail($sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  // ---------------------------------------------------------------- expected core registers
  function automatic logic [31:0] counter_sum(logic [11:0] address, int from, int upto);
    logic [31:0] sum;
    sum = '0;
    for (int k = from; k < upto; k++)
      case (address)
        ADDR_CW_COUNT:     sum += 1;
        ADDR_UNCORR_COUNT: sum += 32'(cw_status(k)[0]);
        ADDR_FRAME_COUNT:  sum += 32'(cw_status(k)[1]);
        ADDR_OUTER_COUNT:  sum += 32'(cw_status(k)[2]);
        ADDR_ITER_COUNT:   sum += 32'(cw_status(k)[7:4]);
        ADDR_WEAK_FLIPS:   sum += 32'(cw_mem[k][47:32]);
        ADDR_STRONG_FLIPS: sum += 32'(cw_mem[k][31:16]);
        default:           sum = sum;
      endcase
    return sum;
  endfunction

  function automatic logic [31:0] last_status_after(int left);
    return left == 0 ? 32'h0 : {16'h0, cw_status(left - 1), cw_id(left - 1)};
  endfunction

  function automatic bit framing_after(int left);
    for (int k = framing_base; k < left; k++)
      if (cw_status(k)[1])
        return 1'b1;
    return 1'b0;
  endfunction

  // Codewords whose last beat was taken at or before a cycle.
  function automatic int left_by(longint at);
    int n;
    n = 0;
    while (n < seq_left && t_last_out[n] <= at)
      n++;
    return n;
  endfunction

  // A codeword is in the block from its first beat until its last beat leaves.
  function automatic bit busy_at(longint at);
    for (int k = 0; k < seq_started && k < MAX_CODEWORDS; k++)
      if (t_first_in[k] <= at && (k >= seq_left || t_last_out[k] > at))
        return 1'b1;
    return 1'b0;
  endfunction

  // Checks a core register against every value it may show for a read
  // accepted at a cycle. A codeword that left more than SHOW_DELAY cycles
  // before the read must be counted, and one that left after it must not.
  task automatic check_core_register(input logic [11:0] address, input logic [31:0] value, input longint accepted);
    int lowest;
    int highest;
    bit matched;
    bit must_busy;
    bit must_idle;

    lowest  = left_by(accepted - SHOW_DELAY - 1);
    highest = left_by(accepted);
    matched = 1'b0;
    if (address == ADDR_STATUS) begin
      must_busy = 1'b1;
      must_idle = 1'b1;
      for (longint t = accepted - SHOW_DELAY - 1; t <= accepted; t++) begin
        if (busy_at(t))
          must_idle = 1'b0;
        else
          must_busy = 1'b0;
      end
      if (value[31:3] != 0)
        fail($sformatf("STATUS %h has unlisted bits set", value));
      if (core_off && value[1] !== 1'b0)
        fail("STATUS core_in_reset set outside a core reset");
      if (must_busy && value[2] !== 1'b1)
        fail("STATUS busy clear while a codeword is in the block");
      if (must_idle && value[2] !== 1'b0)
        fail("STATUS busy set while no codeword is in the block");
      for (int n = lowest; n <= highest; n++)
        if (value[0] === framing_after(n))
          matched = 1'b1;
      if (!matched)
        fail($sformatf("STATUS framing_error %b, expected %b", value[0], framing_after(highest)));
      return;
    end
    for (int n = lowest; n <= highest; n++) begin
      if (address == ADDR_LAST_STATUS) begin
        if (value === last_status_after(n))
          matched = 1'b1;
      end else if (n >= count_base && value === counter_sum(address, count_base, n))
        matched = 1'b1;
    end
    if (!matched) begin
      if (address == ADDR_LAST_STATUS)
        fail($sformatf("LAST_STATUS %h, expected %h", value, last_status_after(highest)));
      else
        fail($sformatf("counter %h reads %0d, expected %0d after %0d codewords",
                       address, value, counter_sum(address, count_base, highest), highest));
    end
  endtask

  task automatic poll_core_registers();
    logic [31:0] data;
    longint      accepted;
    logic [11:0] address;
    for (int i = 0; i < 10; i++) begin
      address = i == 0 ? ADDR_STATUS : (i == 9 ? ADDR_LAST_STATUS : ADDR_CW_COUNT + 12'(4 * (i - 1)));
      read_register(address, data, accepted);
      if (accepted >= 0)
        check_core_register(address, data, accepted);
    end
  endtask

  // ---------------------------------------------------------------- configuration per codeword
  // CTRL is written for codeword k while codeword k - 1 is half in, so a
  // change lands in the middle of the codeword before it. A write that acts
  // within four cycles of a first beat may serve either codeword, so the
  // write also waits until five cycles after the first beat of k - 1.
  function automatic int midpoint(int k);
    return k == 0 ? 0 : (cw_first_beat[k - 1] + cw_first_beat[k]) / 2 + 1;
  endfunction

  function automatic bit ctrl_write_due(int k);
    if (k == 0)
      return 1'b1;
    return seq_started >= k && seq_in_beats >= midpoint(k) && cycle > t_first_in[k - 1] + 4;
  endfunction

  initial begin : ctrl_scheduler
    int          k;
    int          resets;
    logic [1:0]  resp;
    bit          ok;
    wait (period_ps > 0);
    forever begin
      @(core_tick);
      k = ctrl_granted + 1;
      if (!ctrl_scheduler_on || k >= cw_total || !ctrl_write_due(k))
        continue;
      resets = core_reset_count + axi_reset_count;
      if (ctrl_model !== (cw_ctrl(k) & CTRL_MASK)) begin
        if (!axi_off)
          continue;
        axi_write(ADDR_CTRL, cw_ctrl(k), 4'hF, resp, ok);
        if (!ok || resp !== RESP_OKAY || resets != core_reset_count + axi_reset_count)
          continue;
      end
      ctrl_granted = k;
    end
  end

  // ---------------------------------------------------------------- sequence control
  task automatic restart_sequence();
    seq_in_beats       = 0;
    seq_out_beats      = 0;
    seq_started        = 0;
    seq_left           = 0;
    track_open         = 1'b0;
    track_count        = 0;
    count_base         = 0;
    framing_base       = 0;
    offer_index        = -1;
    ctrl_granted       = -1;
    mismatches         = 0;
    foreach (t_row_out[k, r])
      t_row_out[k][r] = -1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_axi_cycles(input int count);
    repeat (count) @(axi_tick);
  endtask

  // Waits for every expected beat, then checks that nothing more comes.
  task automatic drain(input int quiet);
    while (seq_out_beats < expect_total)
      @(core_tick);
    repeat (quiet) begin
      @(core_tick);
      if (out_valid === 1'b1) begin
        fail("output offered after the last expected beat");
        break;
      end
    end
  endtask

  task automatic check_final_registers();
    logic [31:0] data;
    longint      accepted;
    wait_cycles(2 * int'(SHOW_DELAY));
    poll_core_registers();
    read_register(ADDR_STATUS, data, accepted);
    if (data[2:0] !== {1'b0, 1'b0, framing_after(seq_left)})
      fail($sformatf("STATUS %h at the end, expected %h", data, {1'b0, 1'b0, framing_after(seq_left)}));
    expect_register(ADDR_CW_COUNT, seq_left - count_base);
  endtask

  // ---------------------------------------------------------------- resets
  // Both resets are asserted with every port offered junk for the first
  // cycles, none of which may leave a trace. The core reset is released after
  // core_length clk cycles and the AXI reset after axi_length clk_axi cycles.
  //
  // The design's assertions are off from time 0, because they are guarded by
  // the synchronized core reset, which holds any value until the synchronizer
  // has been clocked. They come on once the core reset has been low for its
  // minimum length and the ports show it.
  task automatic power_up(input int core_length, input int axi_length);
    int longest;
    longest       = core_length > 2 * axi_length ? core_length : 2 * axi_length;
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    junk_cycles   = 3;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_arvalid = 1'b1;
    wait_cycles(3);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    for (int t = 3; t < longest; t++) begin
      if (t == 4) begin
        if (!core_seen || in_ready !== 1'b0 || out_valid !== 1'b0)
          fail("core reset not seen at the ports after four cycles");
        $asserton;
      end
      if (t == core_length)
        rst_n = 1'b1;
      @(core_tick);
    end
    if (!core_seen || !axi_seen)
      fail($sformatf("resets did not act within %0d cycles", longest));
    restart_sequence();
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // Random traffic on every port with both resets released, so that the
  // first reset meets a state that operation left behind.
  task automatic junk_start(input int cycles);
    out_mode              = OUT_RANDOM;
    out_gap_percent       = 50;
    axi_ready_gap_percent = 50;
    junk_cycles           = cycles;
    repeat (cycles) begin
      @(core_tick);
      if (axi_tick_time == $realtime) begin
        s_axi_awaddr  = 12'(rand32() % 64);
        s_axi_awvalid = rand32() % 2 == 0;
        s_axi_wdata   = rand32();
        s_axi_wstrb   = 4'(rand32());
        s_axi_wvalid  = rand32() % 2 == 0;
        s_axi_araddr  = 12'(rand32() % 64);
        s_axi_arvalid = rand32() % 2 == 0;
      end
    end
    out_mode              = OUT_ALWAYS;
    axi_ready_gap_percent = 0;
  endtask

  // ---------------------------------------------------------------- figures
  task automatic report_stream_figure();
    longint span;
    int     figure;
    int     longest;
    if (seq_left < 4) begin
      fail("stream figure needs at least four codewords");
      return;
    end
    span    = t_last_out[seq_left - 1] - t_last_out[1];
    figure  = int'((span + longint'(seq_left - 3)) / longint'(seq_left - 2));
    longest = 0;
    for (int k = 2; k < seq_left; k++)
      if (t_last_out[k] - t_last_out[k - 1] > longint'(longest))
        longest = int'(t_last_out[k] - t_last_out[k - 1]);
    $display("stream: last beats %0d cycles apart on average, %0d at most", figure, longest);
    $display("FIGURE stream_cycles_per_codeword %0d", figure);
    if (figure > BEATS_PER_CODEWORD)
      fail($sformatf("stream takes %0d cycles per codeword, more than %0d", figure, BEATS_PER_CODEWORD));
  endtask

  // Each codeword enters alone, after the one before it has left, and its
  // latency runs from its last input beat to its first output beat. The
  // figure is the least-squares slope of latency over iterations, taken over
  // the converged codewords of the outer case, whose re-decode work is the
  // same. The average over iterations, which folds the re-decode and outer
  // start-up time into each iteration, is printed beside it.
  task automatic report_outer_figure();
    localparam int MIN_CODEWORDS = 6;
    localparam int MIN_COUNTS    = 3;
    longint clean;
    longint latency;
    longint extra;
    int     iterations;
    int     iteration_sum;
    int     used;
    int     distinct;
    bit     in_figure;
    string  remark;
    bit     seen [16];
    real    count;
    real    sum_x;
    real    sum_y;
    real    sum_xx;
    real    sum_xy;
    real    slope;
    real    intercept;

    clean         = t_first_out[0] - t_last_in[0];
    extra         = 0;
    iteration_sum = 0;
    used          = 0;
    distinct      = 0;
    count         = 0.0;
    sum_x         = 0.0;
    sum_y         = 0.0;
    sum_xx        = 0.0;
    sum_xy        = 0.0;
    for (int i = 0; i < 16; i++)
      seen[i] = 1'b0;
    if (cw_status(0) != 8'h00) begin
      fail("outer figure: the first codeword is not clean");
      return;
    end
    if (seq_left < outer_end) begin
      fail($sformatf("outer figure: %0d of the %0d codewords left", seq_left, outer_end));
      return;
    end
    $display("outer: clean codeword latency %0d cycles", clean);

    for (int k = 1; k < seq_left; k++) begin
      latency    = t_first_out[k] - t_last_in[k];
      iterations = int'(cw_status(k)[7:4]);
      in_figure  = k >= outer_first && k < outer_end && cw_status(k)[2] && !cw_status(k)[0];
      remark     = "";
      if (!in_figure)
        remark = ", not in the figure";
      $display("outer: codeword %0d id %h status %h iterations %0d latency %0d cycles%s",
               k, cw_id(k), cw_status(k), iterations, latency, remark);
      if (!in_figure)
        continue;
      used++;
      if (!seen[iterations])
        distinct++;
      seen[iterations] = 1'b1;
      extra         += latency - clean;
      iteration_sum += iterations;
      count         += 1.0;
      sum_x         += real'(iterations);
      sum_y         += real'(latency);
      sum_xx        += real'(iterations) * real'(iterations);
      sum_xy        += real'(iterations) * real'(latency);
    end
    if (used < MIN_CODEWORDS || distinct < MIN_COUNTS) begin
      fail($sformatf("outer figure: %0d converged codewords at %0d iteration counts, needs %0d at %0d",
                     used, distinct, MIN_CODEWORDS, MIN_COUNTS));
      return;
    end

    slope     = (count * sum_xy - sum_x * sum_y) / (count * sum_xx - sum_x * sum_x);
    intercept = (sum_y - slope * sum_x) / count;
    $display("outer: latency %0.1f + %0.1f cycles per iteration, least squares over %0d codewords at %0d iteration counts",
             intercept, slope, used, distinct);
    $display("FIGURE outer_iteration_cycles %0d", int'(slope));
    $display("FIGURE outer_average_cycles %0d", int'((extra + longint'(iteration_sum / 2)) / longint'(iteration_sum)));
  endtask

  // ---------------------------------------------------------------- tests
  task automatic run_stream_case(input string name, input int poll_every);
    load_case(name);
    drive_enable = 1'b1;
    fork
      begin
        while (poll_every > 0 && seq_out_beats < expect_total) begin
          wait_cycles(poll_every);
          poll_core_registers();
        end
      end
      drain(64);
    join
    check_final_registers();
  endtask

  task automatic test_workload();
    run_stream_case("workload", 1500);
    core_reset_clears();
  endtask

  task automatic test_stream();
    run_stream_case("stream", 0);
    report_stream_figure();
  endtask

  // The outer case and then the re-decode case, in one stream, under
  // back-pressure. The outer run sends the outer case alone.
  task automatic run_outer_cases(input int poll_every);
    outer_first = cw_total;
    load_case("outer");
    outer_end = cw_total;
    run_stream_case("redecode", poll_every);
  endtask

  task automatic test_outer();
    load_case("stream");
    beat_total   = BEATS_PER_CODEWORD;
    expect_total = BEATS_PER_CODEWORD;
    cw_total     = 1;
    cw_first_beat[1] = BEATS_PER_CODEWORD;
    isolate      = 1'b1;
    outer_first  = cw_total;
    run_stream_case("outer", 0);
    outer_end    = cw_total;
    report_outer_figure();
  endtask

  // Any case can run under back-pressure (+case=NAME). Without one, the
  // backpressure case runs, followed by the lists case in the same stream.
  task automatic test_backpressure();
    string name;
    name = "backpressure";
    in_gap_percent        = 25 + rand_below(20);
    out_mode              = OUT_RANDOM;
    out_gap_percent       = 25 + rand_below(30);
    axi_ready_gap_percent = 40;
    if ($value$plusargs("case=%s", name)) begin
      $display("backpressure: case %s, input gaps %0d%%, output gaps %0d%%", name, in_gap_percent, out_gap_percent);
      if (name == "outer")
        run_outer_cases(1000);
      else
        run_stream_case(name, 1000);
    end else begin
      $display("backpressure: cases backpressure and lists, input gaps %0d%%, output gaps %0d%%",
               in_gap_percent, out_gap_percent);
      load_case("backpressure");
      run_stream_case("lists", 1000);
    end
  endtask

  task automatic test_uncorrectable();
    if (seed > 1) begin
      in_gap_percent  = 30;
      out_mode        = OUT_RANDOM;
      out_gap_percent = 30;
    end
    run_stream_case("uncorrectable", 2000);
    core_reset_clears();
  endtask

  task automatic expect_framing_bit(input bit value);
    logic [31:0] data;
    longint      accepted;
    read_register(ADDR_STATUS, data, accepted);
    if (data[0] !== value)
      fail($sformatf("STATUS framing_error reads %b, expected %b", data[0], value));
  endtask

  // The sticky bit is exercised with the output held after the first
  // framing-error codeword, so later ones set it again before the core reset.
  task automatic test_framing();
    int first;
    if (seed > 1) begin
      in_gap_percent  = 20;
      out_mode        = OUT_RANDOM;
      out_gap_percent = 20;
    end
    load_case("framing");
    first = 0;
    while (first < cw_total && !cw_status(first)[1])
      first++;
    if (first >= cw_total - 1)
      fail("framing case has no framing-error codeword before its last");
    hold_beat    = (first + 1) * BEATS_PER_CODEWORD;
    drive_enable = 1'b1;
    fork
      begin
        while (seq_out_beats < hold_beat)
          @(core_tick);
        wait_cycles(2 * int'(SHOW_DELAY));
        expect_framing_bit(1'b1);
        write_register(ADDR_STATUS, 32'h0000_0000, 4'hF);
        expect_framing_bit(1'b1);
        write_register(ADDR_STATUS, 32'h0000_0001, 4'hE);
        expect_framing_bit(1'b1);
        write_register(ADDR_STATUS, 32'hFFFF_FFFE, 4'hF);
        expect_framing_bit(1'b1);
        write_register(ADDR_STATUS, 32'h0000_0001, 4'h1);
        framing_base = seq_left;
        expect_framing_bit(1'b0);
        poll_core_registers();
        hold_beat = -1;
      end
      drain(64);
    join
    check_final_registers();
    if (!framing_after(seq_left))
      fail("framing case has no framing-error codeword after the cleared one");
    core_reset_clears();
  endtask

  // After traffic that left every counter and STATUS bit set, a core reset at
  // its minimum length must bring them all back to zero and leave CTRL alone.
  task automatic core_reset_clears();
    drive_enable = 1'b0;
    @(core_tick);
    core_reset(4, 1'b0);
    wait_cycles(4);
    expect_register(ADDR_STATUS, 32'h0);
    for (logic [11:0] a = ADDR_CW_COUNT; a <= ADDR_LAST_STATUS; a += 4)
      expect_register(a, 32'h0);
    expect_register(ADDR_CTRL, ctrl_model);
  endtask

  // Fixed register checks at idle, the port's timing cases and the case data
  // with CTRL changed in the middle of codewords.
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    longint      accepted;
    bit          ok;
    logic [31:0] pattern;
    logic [11:0] unmapped_list [6] = '{12'h030, 12'h034, 12'h100, 12'h7FC, 12'h800, 12'hFFC};

    // reset values
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CTRL, CTRL_RESET);
    expect_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_COUNTER_CLEAR, 32'h0);
    for (logic [11:0] a = ADDR_CW_COUNT; a <= ADDR_LAST_STATUS; a += 4)
      expect_register(a, 32'h0);

    // CTRL read and write, with strobes and unlisted bits
    write_register(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF);
    expect_register(ADDR_CTRL, CTRL_MASK);
    write_register(ADDR_CTRL, 32'h0000_0000, 4'hF);
    expect_register(ADDR_CTRL, 32'h0);
    for (int s = 1; s < 16; s++) begin
      pattern = rand32();
      write_register(ADDR_CTRL, pattern, 4'(s));
      read_register(ADDR_CTRL, data, accepted);
    end
    write_register(ADDR_CTRL, 32'hF000_0000, 4'h8);
    read_register(ADDR_CTRL, data, accepted);
    if (data[31:18] !== 14'h0)
      fail($sformatf("CTRL unlisted or reserved bits read %h", data[31:18]));

    // read-only, write-only and unmapped addresses
    for (logic [11:0] a = ADDR_ID; a <= ADDR_LAST_STATUS; a += 4) begin
      if (a == ADDR_CTRL || a == ADDR_COUNTER_CLEAR || a == ADDR_STATUS)
        continue;
      write_register(a, 32'hFFFF_FFFF, 4'hF);
    end
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
    expect_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_ID, ID_VALUE);
    for (logic [11:0] a = ADDR_CW_COUNT; a <= ADDR_LAST_STATUS; a += 4)
      expect_register(a, 32'h0);
    foreach (unmapped_list[i]) begin
      logic [11:0] unmapped;
      unmapped = unmapped_list[i];
      axi_write(unmapped, 32'hFFFF_FFFF, 4'hF, resp, ok);
      if (!ok || resp !== RESP_SLVERR)
        fail($sformatf("write to unmapped %h: response %b", unmapped, resp));
      axi_read(unmapped, data, resp, accepted, ok);
      if (!ok || resp !== RESP_SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped %h: response %b data %h", unmapped, resp, data));
    end
    expect_register(ADDR_CTRL, ctrl_model);

    test_register_timing();

    // case data, CTRL changing in mid-codeword, counter clears
    write_register(ADDR_CTRL, CTRL_RESET, 4'hF);
    load_case("registers");
    drive_enable = 1'b1;
    fork
      clear_probes();
      drain(64);
    join
    check_final_registers();
    expect_register(ADDR_CTRL, cw_ctrl(cw_total - 1) & CTRL_MASK);
  endtask

  // Address and data in different cycles, a read at the edge at which a write
  // acts, and held responses.
  task automatic test_register_timing();
    logic [31:0] data;
    logic [1:0]  resp;
    longint      accepted;
    bit          ok;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          reads_before;

    // address first, then data, and the reverse
    for (int delay = 1; delay <= 3; delay++) begin
      axi_lock();
      axi_write_raw(ADDR_CTRL, rand32(), 4'hF, 0, delay, 1'b0, resp, ok);
      if (!ok)
        fail($sformatf("write with data %0d cycles after the address failed", delay));
      axi_write_raw(ADDR_CTRL, rand32(), 4'hF, delay, 0, 1'b0, resp, ok);
      if (!ok)
        fail($sformatf("write with the address %0d cycles after the data failed", delay));
      axi_unlock();
      read_register(ADDR_CTRL, data, accepted);
    end

    // read accepted at the edge at which a write acts, and one edge before
    for (int lead = 0; lead <= 2; lead++) begin
      old_value    = ctrl_model;
      new_value    = ~old_value & CTRL_MASK;
      reads_before = read_at_effect;
      axi_lock();
      fork
        axi_write_raw(ADDR_CTRL, new_value, 4'hF, 0, 0, 1'b0, resp, ok);
        begin
          logic [1:0] read_resp;
          bit         read_ok;
          repeat (lead) @(axi_tick);
          axi_read_raw(ADDR_CTRL, 1'b0, data, read_resp, accepted, read_ok);
        end
      join
      axi_unlock();
      if (lead == 1 && read_at_effect != reads_before + 1)
        fail("the read did not meet the write's effect in one cycle");
      if (data !== (lead <= 1 ? old_value : new_value))
        fail($sformatf("read %0d cycles after a write returned %h, expected %h", lead, data, lead <= 1 ? old_value : new_value));
    end

    // held write and read responses, with new requests waiting behind them
    b_stall = 5;
    r_stall = 5;
    axi_lock();
    fork
      begin
        logic [1:0] write_resp;
        bit         write_ok;
        axi_write_raw(ADDR_CTRL, CTRL_RESET, 4'hF, 0, 0, 1'b0, write_resp, write_ok);
        if (!write_ok)
          fail("write with a held response failed");
      end
      begin
        logic [1:0] write_resp;
        bit         write_ok;
        wait_axi_cycles(2);
        axi_write_raw(ADDR_CTRL, 32'h0001_2345, 4'hF, 0, 0, 1'b0, write_resp, write_ok);
        if (!write_ok)
          fail("write behind a held response failed");
      end
      begin
        logic [1:0] read_resp;
        bit         read_ok;
        axi_read_raw(ADDR_ID, 1'b0, data, read_resp, accepted, read_ok);
        if (!read_ok)
          fail("read with a held response failed");
      end
      begin
        logic [31:0] read_data;
        logic [1:0]  read_resp;
        longint      read_accepted;
        bit          read_ok;
        wait_axi_cycles(2);
        axi_read_raw(ADDR_CTRL, 1'b0, read_data, read_resp, read_accepted, read_ok);
        if (!read_ok)
          fail("read behind a held response failed");
      end
    join
    axi_unlock();
    b_stall = 0;
    r_stall = 0;
    expect_register(ADDR_CTRL, 32'h0001_2345);
  endtask

  // Holds the output before the last beat of some codewords and clears the
  // counters at chosen distances from the moment that beat leaves. A clear
  // two or more cycles ahead of the beat must leave the codeword counted, and
  // one more than SHOW_DELAY cycles behind it must leave zero.
  task automatic clear_probes();
    int          release_lead [4] = '{8, 2, -3, -12};
    int          probe;
    int          k;
    logic [31:0] data;
    longint      accepted;
    longint      taken;
    longint      distance;

    probe = 0;
    for (k = 1; k < cw_total && probe < 4; k++) begin
      hold_beat = k * BEATS_PER_CODEWORD - 1;
      while (seq_out_beats < hold_beat)
        @(core_tick);
      wait_cycles(2 * int'(SHOW_DELAY));

      // clears with the output at rest, two of them without effect
      poll_core_registers();
      write_register(ADDR_COUNTER_CLEAR, 32'h0000_0001, 4'hE);
      write_register(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFE, 4'hF);
      poll_core_registers();
      write_register(ADDR_COUNTER_CLEAR, 32'h0000_0001, 4'h1);
      count_base = seq_left;
      poll_core_registers();
      expect_register(ADDR_COUNTER_CLEAR, 32'h0);

      // a clear near the increment of the held codeword
      fork
        begin
          if (release_lead[probe] > 0)
            wait_cycles(release_lead[probe]);
          hold_beat = -1;
        end
        begin
          if (release_lead[probe] < 0)
            wait_cycles(-release_lead[probe]);
          write_register(ADDR_COUNTER_CLEAR, 32'h0000_0001, 4'h1);
        end
      join
      while (seq_left < k)
        @(core_tick);
      taken    = t_last_out[k - 1];
      distance = last_clear_cycle - taken;
      hold_beat = (k + 1) * BEATS_PER_CODEWORD - 1;
      wait_cycles(2 * int'(SHOW_DELAY));
      for (logic [11:0] a = ADDR_CW_COUNT; a <= ADDR_STRONG_FLIPS; a += 4) begin
        read_register(a, data, accepted);
        if (distance > SHOW_DELAY && data !== 32'h0)
          fail($sformatf("counter %h reads %0d after a clear %0d cycles behind the last beat", a, data, distance));
        else if (distance <= -2 && data !== counter_sum(a, k - 1, k))
          fail($sformatf("counter %h reads %0d after a clear %0d cycles ahead of the last beat, expected %0d",
                         a, data, -distance, counter_sum(a, k - 1, k)));
        else if (data !== 32'h0 && data !== counter_sum(a, k - 1, k))
          fail($sformatf("counter %h reads %0d near a clear", a, data));
      end
      $display("registers: clear %0d cycles from the last beat of codeword %0d", distance, k - 1);
      write_register(ADDR_COUNTER_CLEAR, 32'h0000_0001, 4'hF);
      count_base = seq_left;
      hold_beat  = -1;
      probe++;
    end
  endtask

  // Short run for the four-state simulator: the monitor's checks for unknown
  // control outputs carry it.
  task automatic test_xcheck();
    load_case("stream");
    beat_total       = BEATS_PER_CODEWORD;
    expect_total     = BEATS_PER_CODEWORD;
    cw_total         = 1;
    wait_cycles(64);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 32'h0);
    drive_enable = 1'b1;
    drain(64);
    check_final_registers();
  endtask

  // ---------------------------------------------------------------- reset test
  // Register transfers offered during an AXI reset, or in its place right
  // after a core reset, must be taken within a few cycles of the release. The
  // monitor checks the CTRL value read, and the write to ID has no effect.
  longint core_release_cycle;
  longint axi_release_cycle;
  int     accesses_pending;

  task automatic axi_first_accesses(input bit after_axi_reset);
    longint      released;
    logic [31:0] data;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    longint      accepted;
    bit          read_ok;
    bit          write_ok;
    axi_lock();
    fork
      axi_read_raw(ADDR_CTRL, 1'b1, data, read_resp, accepted, read_ok);
      axi_write_raw(ADDR_ID, 32'hFFFF_FFFF, 4'hF, 0, 0, 1'b1, write_resp, write_ok);
    join
    axi_unlock();
    released = after_axi_reset ? axi_release_cycle : core_release_cycle;
    if (!read_ok || !write_ok)
      fail("register access after a reset failed");
    else if (accepted > released + 8)
      fail($sformatf("first read taken %0d cycles after the reset input rose", accepted - released));
  endtask

  task automatic set_reset(input bit core, input logic value, input bit late);
    if (late)
      #((low_ps / 3) * 1ps);
    if (core)
      rst_n = value;
    else
      axi_rst_n = value;
  endtask

  // The core reset is released on a tick, so a restarted stream is offered
  // from its first cycle, and the first beat must be taken within eight.
  task automatic core_reset(input int length, input bit late);
    fork
      set_reset(1'b1, 1'b0, late);
    join_none
    wait_cycles(3);
    restart_sequence();
    wait_cycles(length - 3);
    fork
      set_reset(1'b1, 1'b1, late);
    join_none
    core_release_cycle = cycle;
  endtask

  task automatic check_first_beat();
    while (seq_in_beats == 0 && cycle < core_release_cycle + 64)
      @(core_tick);
    if (seq_in_beats == 0 || t_first_in[0] > core_release_cycle + 8)
      fail("first beat after the core reset not taken within eight cycles of its release");
  endtask

  task automatic axi_reset(input int length, input bit late);
    fork
      set_reset(1'b0, 1'b0, late);
    join_none
    wait_cycles(6);
    accesses_pending++;
    fork
      begin
        axi_first_accesses(1'b1);
        accesses_pending--;
      end
    join_none
    wait_cycles(length - 6);
    fork
      set_reset(1'b0, 1'b1, late);
    join_none
    axi_release_cycle = cycle;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    longint      accepted;
    logic [1:0]  resp;
    bit          ok;

    // The outer case keeps the check-node and re-decoding units busy when
    // the resets arrive.
    load_case("outer");
    for (int k = 0; k < cw_total; k++)
      if ((cw_ctrl(k) & CTRL_MASK) != CTRL_RESET || cw_status(k)[7:4] > 7)
        fail("reset test needs a case decoded with the reset CTRL value in under eight iterations");
    drive_enable = 1'b1;

    for (int round = 0; round < 8; round++) begin
      int kind;
      int phase;
      kind  = round % 4;
      phase = round / 4;

      // mid-traffic, in the second or third codeword, at either clk_axi phase
      wait_cycles(BEATS_PER_CODEWORD + 100 + rand_below(900));
      while (axi_edge_prev != phase[0] || in_valid !== 1'b1)
        @(core_tick);

      case (kind)
        // core reset alone at its minimum length, a beat on offer in its first cycle
        0: begin
          core_reset(4, phase[0]);
          axi_first_accesses(1'b0);
          check_first_beat();
          expect_register(ADDR_CW_COUNT, 32'h0);
        end
        // long core reset with register reads during it
        1: begin
          fork
            set_reset(1'b1, 1'b0, 1'b0);
          join_none
          wait_cycles(3);
          restart_sequence();
          wait_cycles(4);
          read_register(ADDR_STATUS, data, accepted);
          if (data !== 32'h2)
            fail($sformatf("STATUS reads %h during a core reset", data));
          for (logic [11:0] a = ADDR_CW_COUNT; a <= ADDR_LAST_STATUS; a += 4)
            expect_register(a, 32'h0);
          expect_register(ADDR_CTRL, ctrl_model);
          fork
            set_reset(1'b1, 1'b1, 1'b0);
          join_none
          core_release_cycle = cycle;
          check_first_beat();
        end
        // AXI reset alone at its minimum length, with transfers in flight;
        // the stream goes on without a restart, so the drain at the end
        // shows that no codeword was lost
        2: begin
          fork
            begin
              axi_lock();
              axi_write_raw(ADDR_CTRL, CTRL_RESET ^ 32'h0000_0007, 4'hF, 0, 0, 1'b0, resp, ok);
              if (ok)
                axi_read_raw(ADDR_CW_COUNT, 1'b0, data, resp, accepted, ok);
              axi_unlock();
            end
            begin
              wait_cycles(2 + rand_below(8));
              axi_reset(8, phase[0]);
            end
          join
          while (accesses_pending > 0)
            @(core_tick);
          expect_register(ADDR_CTRL, CTRL_RESET);
          poll_core_registers();
        end
        // both resets together at their minimum lengths
        3: begin
          fork
            core_reset(4, 1'b0);
            begin
              wait_cycles(phase);
              axi_reset(8, 1'b0);
            end
          join
          while (accesses_pending > 0)
            @(core_tick);
          check_first_beat();
          expect_register(ADDR_CTRL, CTRL_RESET);
          expect_register(ADDR_CW_COUNT, 32'h0);
        end
        default: ;
      endcase
      $display("resets: round %0d kind %0d phase %0d at cycle %0d", round, kind, phase, cycle);
    end

    drain(64);
    check_final_registers();

    // every CTRL bit back to its reset value after an AXI reset alone
    write_register(ADDR_CTRL, ~CTRL_RESET, 4'hF);
    expect_register(ADDR_CTRL, ~CTRL_RESET & CTRL_MASK);
    axi_reset(8, 1'b0);
    while (accesses_pending > 0)
      @(core_tick);
    expect_register(ADDR_CTRL, CTRL_RESET);
    expect_register(ADDR_CW_COUNT, seq_left);
  endtask

  // ---------------------------------------------------------------- main
  initial begin : main
    // every bench variable starts known, whatever the simulator fills in
    errors                = 0;
    cycle                 = 0;
    finished              = 1'b0;
    period_ps             = 0;
    beat_total            = 0;
    expect_total          = 0;
    cw_total              = 0;
    drive_enable          = 1'b0;
    junk_cycles           = 0;
    isolate               = 1'b0;
    outer_first           = 0;
    outer_end             = 0;
    in_gap_percent        = 0;
    out_mode              = OUT_ALWAYS;
    out_gap_percent       = 0;
    hold_beat             = -1;
    b_stall               = 0;
    r_stall               = 0;
    axi_ready_gap_percent = 0;
    ctrl_scheduler_on     = 1'b1;
    axi_busy              = 1'b0;
    axi_tick_time         = -1.0;
    axi_edge_prev         = 1'b0;
    phase_sampled         = 1'b0;
    b_wait                = 0;
    r_wait                = 0;
    core_low_run          = 0;
    core_high_run         = 0;
    core_last_low_run     = 0;
    core_on               = 1'b0;
    core_off              = 1'b0;
    core_seen             = 1'b0;
    core_reset_count      = 0;
    axi_low_run           = 0;
    axi_high_run          = 0;
    axi_last_low_run      = 0;
    axi_on                = 1'b0;
    axi_off               = 1'b0;
    axi_seen              = 1'b0;
    axi_reset_count       = 0;
    m_aw_held             = 1'b0;
    m_w_held              = 1'b0;
    m_b_pending           = 1'b0;
    m_r_pending           = 1'b0;
    m_b_seen              = 1'b0;
    m_r_seen              = 1'b0;
    m_r_known             = 1'b0;
    m_bresp_expect        = RESP_OKAY;
    m_rresp_expect        = RESP_OKAY;
    ctrl_model            = CTRL_RESET;
    read_at_effect        = 0;
    last_clear_cycle      = -1;
    offer_cycle           = 0;
    core_off_cycle        = 0;
    accept_delay_max      = 0;
    core_release_cycle    = -1;
    axi_release_cycle     = -1;
    accesses_pending      = 0;
    in_fire               = 1'b0;
    out_fire              = 1'b0;
    aw_fire               = 1'b0;
    w_fire                = 1'b0;
    b_fire                = 1'b0;
    ar_fire               = 1'b0;
    r_fire                = 1'b0;
    take_snapshot();
    restart_sequence();

    // run options
    test_name = "workload";
    seed      = 1;
    period_ns = 1.111;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = 32'h9E37_79B9 ^ 32'(seed * 747796405);
    if (rng_state == 0)
      rng_state = 32'h1;
    high_ps = int'(period_ns * 500.0);
    low_ps  = int'(period_ns * 1000.0) - high_ps;

    // inputs before the first edge, resets already low except for the reset
    // test, which first runs the design on junk from whatever state it has
    $assertoff;
    axi_phase    = 1'b0;
    rst_n        = test_name == "resets";
    axi_rst_n    = test_name == "resets";
    scan_en      = 1'b0;
    scan_in      = 8'h00;
    out_ready    = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    drive_idle_input();
    idle_aw();
    idle_w();
    idle_ar();
    $display("run %s seed %0d, clk period %0d ps", test_name, seed, high_ps + low_ps);
    period_ps = high_ps + low_ps;

    // The reset test applies both resets at their minimum lengths to the
    // state that the junk left.
    if (test_name == "resets") begin
      junk_start(300);
      power_up(4, 4);
    end else
      power_up(16, 8);

    case (test_name)
      "workload":      test_workload();
      "stream":        test_stream();
      "outer":         test_outer();
      "backpressure":  test_backpressure();
      "uncorrectable": test_uncorrectable();
      "framing":       test_framing();
      "registers":     test_registers();
      "resets":        test_resets();
      "xcheck":        test_xcheck();
      default:         fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
