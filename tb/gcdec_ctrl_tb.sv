// ============================================================================
// gcdec_ctrl_tb.sv : directed testbench of the CTRL copy point
// ============================================================================

`timescale 1ns/1ps

module gcdec_ctrl_tb;

  // ---------------------------------------------------------------- sizes and limits
  localparam int     BEATS_PER_CODEWORD = 576;
  localparam int     MAX_BEATS          = 16384;
  localparam int     MAX_CASE_CODEWORDS = 32;
  localparam int     MAX_CODEWORDS      = 96;
  localparam int     MAX_POINTS         = 48;
  localparam int     MAX_WRITES         = 64;
  localparam longint MAX_CYCLES         = 400000;
  localparam longint STALL_LIMIT        = 30000;
  localparam int     ERROR_LIMIT        = 30;
  localparam int     AXI_TIMEOUT        = 200;
  localparam int     OFFSET_SPAN        = 6;
  localparam int     HOLD_AFTER         = 40;

  // ---------------------------------------------------------------- register map
  localparam logic [11:0] ADDR_ID   = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;

  localparam logic [31:0] ID_AB        = 32'h4743_0001;
  localparam logic [31:0] ID_A1        = 32'h4743_0002;
  localparam logic [31:0] CTRL_RESET_A = 32'h0002_6088;
  localparam logic [31:0] CTRL_RESET_B = 32'hF002_6088;
  localparam logic [31:0] MASK_A       = 32'h0003_FFFF;
  localparam logic [31:0] MASK_B       = 32'hF003_FFFF;

  localparam logic [1:0] RESP_OKAY = 2'b00;

  // ---------------------------------------------------------------- point kinds
  // FREE: the first beat enters its slot at once. HEAD: it waits alone in the
  // ingest buffer for its slot row. SKID: it arrives behind a waiting beat of
  // a one-beat codeword, so it waits in the second buffer register.
  localparam int FREE = 0;
  localparam int HEAD = 1;
  localparam int SKID = 2;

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
  string       cases_folder;
  string       revision;
  string       revision_wanted;
  real         period_ns;
  int          period_ps;
  int          high_ps;
  int          low_ps;
  int          errors;
  longint      cycle;
  bit          finished;
  bit          started;
  logic [31:0] ctrl_reset;
  logic [31:0] ctrl_mask;
  event        tick;

  // The caller stops at the verdict, so nothing prints after it.
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("ctrl run ended at cycle %0d with %0d errors", cycle, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
    forever
      @(tick);
  endtask

  // An error found in the time step of $finish still turns the verdict.
  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (finished)
      $display("BENCH FAIL");
    if (finished || errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // ---------------------------------------------------------------- case data
  logic [139:0] beat_mem  [MAX_BEATS];
  logic [95:0]  case_mem  [MAX_CASE_CODEWORDS];
  logic [31:0]  count_mem [3];
  int           beats_loaded;
  int           codewords_loaded;

  // Loads one case folder behind the ones already loaded and returns the
  // index of its first codeword. Every codeword of the cases used here is
  // 576 beats long, which is checked.
  task automatic load_case(input string name, output int first);
    string folder;
    int    beats;
    int    codewords;
    folder       = {cases_folder, "/", name, "/"};
    first        = codewords_loaded;
    count_mem[0] = '1;
    count_mem[2] = '1;
    $readmemh({folder, "counts.hex"}, count_mem);
    if (count_mem[0] === '1 || count_mem[2] === '1 || count_mem[2] == 0) begin
      fail({"no readable ", folder, "counts.hex"});
      finish_run();
    end
    beats     = int'(count_mem[0]);
    codewords = int'(count_mem[2]);
    if (beats != codewords * BEATS_PER_CODEWORD || beats_loaded + beats > MAX_BEATS
        || codewords_loaded + codewords > MAX_CASE_CODEWORDS) begin
      fail($sformatf("case %s: %0d beats for %0d codewords do not fit", name, beats, codewords));
      finish_run();
    end
    // Bits 139:137 of a beat line are zero, so a line left at all ones was
    // never read.
    beat_mem[beats_loaded + beats - 1]         = '1;
    case_mem[codewords_loaded + codewords - 1] = '1;
    $readmemh({folder, "beats.hex"}, beat_mem, beats_loaded, beats_loaded + beats - 1);
    $readmemh({folder, "codewords.hex"}, case_mem, codewords_loaded, codewords_loaded + codewords - 1);
    if (beat_mem[beats_loaded + beats - 1][139:137] != 3'b000 || case_mem[codewords_loaded + codewords - 1] === '1) begin
      fail({"case ", name, " is shorter than its counts.hex"});
      finish_run();
    end
    for (int i = 0; i < codewords; i++)
      if (case_mem[codewords_loaded + i][15:0] != 16'(BEATS_PER_CODEWORD)
          || beat_mem[beats_loaded + i * BEATS_PER_CODEWORD][136] !== 1'b1)
        fail($sformatf("case %s: codeword %0d is not a framed 576-beat codeword", name, i));
    beats_loaded     += beats;
    codewords_loaded += codewords;
    $display("case %s: %0d codewords", name, codewords);
  endtask

  // ---------------------------------------------------------------- codewords used
  // Codewords with two rows with empty lists on each of two row checks and
  // two column checks. Those checks never send the rows a message, so the
  // codeword runs every iteration that max_iter allows and leaves with
  // uncorrectable and outer_used set, whatever max_iter is.
  localparam int POOL_SIZE = 3;
  int pool [POOL_SIZE];

  function automatic int max_iter_of(logic [31:0] value);
    return value[3:0] == 4'd0 ? 1 : int'(value[3:0]);
  endfunction

  task automatic load_pool();
    int          uncorrectable_first;
    int          workload_first;
    logic [7:0]  status;
    logic [31:0] value;
    beats_loaded     = 0;
    codewords_loaded = 0;
    load_case("uncorrectable", uncorrectable_first);
    load_case("workload", workload_first);
    pool[0] = uncorrectable_first;
    pool[1] = uncorrectable_first + 2;
    pool[2] = workload_first + 4;
    foreach (pool[p]) begin
      status = case_mem[pool[p]][63:56];
      value  = case_mem[pool[p]][95:64];
      if (status[3:0] != 4'h5 || int'(status[7:4]) != max_iter_of(value))
        fail($sformatf("pool codeword %0d (id %h) has status %h under CTRL %h, not a codeword that runs every iteration",
                       p, case_mem[pool[p]][55:48], status, value));
    end
  endtask

  // ---------------------------------------------------------------- sequence records
  // Codeword k of the run carries tag k. A one-beat codeword has no pool
  // entry and leaves with a framing error.
  int          cw_pool      [MAX_CODEWORDS];
  logic [63:0] cw_hard      [MAX_CODEWORDS];
  int          cw_in_beats  [MAX_CODEWORDS];
  longint      t_first_in   [MAX_CODEWORDS];
  longint      t_last_in    [MAX_CODEWORDS];
  longint      t_row0_out   [MAX_CODEWORDS];
  longint      t_last_out   [MAX_CODEWORDS];
  logic [7:0]  cw_status    [MAX_CODEWORDS];
  bit          cw_judged    [MAX_CODEWORDS];
  int          cw_count;
  int          left_count;
  int          out_beats;

  task automatic new_codeword(input int pool_index, output int k);
    k = cw_count;
    if (k >= MAX_CODEWORDS) begin
      fail("run needs more codewords than the bench holds");
      finish_run();
    end
    cw_pool[k]     = pool_index;
    cw_in_beats[k] = 0;
    t_first_in[k]  = -1;
    t_last_in[k]   = -1;
    t_row0_out[k]  = -1;
    t_last_out[k]  = -1;
    cw_status[k]   = 'x;
    cw_judged[k]   = 1'b0;
    cw_count++;
  endtask

  // ---------------------------------------------------------------- CTRL writes
  // Each write to CTRL is logged with the clk edge at which s_axi_bvalid rose
  // and the value that CTRL then holds.
  longint      write_edge  [MAX_WRITES];
  logic [31:0] write_value [MAX_WRITES];
  int          write_count;
  logic [31:0] ctrl_model;

  function automatic logic [31:0] ctrl_before(longint edge_number);
    logic [31:0] value;
    value = ctrl_reset;
    for (int i = 0; i < write_count; i++)
      if (write_edge[i] < edge_number)
        value = write_value[i];
    return value;
  endfunction

  // The rule under test: a codeword is decoded with CTRL as it stood at the
  // transfer edge of its first beat, a write counting from the edge at which
  // s_axi_bvalid rises, so a write at that same edge does not count.
  function automatic logic [7:0] expected_status(int k);
    if (cw_pool[k] < 0)
      return 8'h03;
    return {4'(max_iter_of(ctrl_before(t_first_in[k]))), 4'h5};
  endfunction

  // ---------------------------------------------------------------- boundary points
  int          point_kind   [MAX_POINTS];
  int          point_cw     [MAX_POINTS];
  int          point_offset [MAX_POINTS];
  longint      point_effect [MAX_POINTS];
  logic [31:0] point_old    [MAX_POINTS];
  logic [31:0] point_new    [MAX_POINTS];
  int          point_count;

  // ---------------------------------------------------------------- clock
  initial begin
    clk = 1'b0;
    wait (period_ps > 0);
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------- edge monitor
  // Inputs are driven and outputs sampled at falling edges. At the falling
  // edge after rising edge n, the inputs still hold the values driven for
  // edge n and the snapshot holds the outputs seen before it, so the
  // transfers at edge n follow from the two.
  bit          phase_at_edge;
  bit          axi_edge;
  bit          in_taken;
  bit          aw_taken;
  bit          w_taken;
  bit          ar_taken;
  bit          b_taken;
  bit          r_taken;
  int          offered_cw;
  int          offered_beat;
  bit          hold_on;
  int          hold_left;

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

  bit          aw_held;
  bit          w_held;
  logic [11:0] held_address;
  logic [31:0] held_data;
  longint      b_rise_edge;
  logic [1:0]  b_taken_resp;
  logic [31:0] r_taken_data;
  logic [1:0]  r_taken_resp;

  initial begin : edges
    wait (period_ps > 0);
    forever begin
      @(negedge clk);
      cycle++;

      // clk_axi rises at edge n when axi_phase was high at edge n - 1
      axi_edge      = phase_at_edge;
      phase_at_edge = axi_phase;

      in_taken = 1'b0;
      aw_taken = 1'b0;
      w_taken  = 1'b0;
      ar_taken = 1'b0;
      b_taken  = 1'b0;
      r_taken  = 1'b0;
      if (started) begin
        observe_core();
        if (axi_edge)
          observe_axi();
        else if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}
                 !== {p_awready, p_wready, p_bvalid, p_arready, p_rvalid})
          fail("an AXI output moved at a clk edge that the bench takes for no clk_axi edge");
      end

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

      axi_phase = ~axi_phase;
      out_ready = !(hold_on && left_count >= hold_left);
      ->tick;
    end
  end

  // ---------------------------------------------------------------- core side
  task automatic observe_core();
    int k;
    int position;

    if ($isunknown({in_ready, out_valid}))
      fail("in_ready or out_valid unknown");

    // input beat taken at this edge
    if (in_valid === 1'b1 && p_in_ready === 1'b1) begin
      in_taken = 1'b1;
      k        = offered_cw;
      if (offered_beat != cw_in_beats[k])
        fail($sformatf("codeword %0d: beat %0d taken where beat %0d was due", k, offered_beat, cw_in_beats[k]));
      if (offered_beat == 0)
        t_first_in[k] = cycle;
      cw_in_beats[k]++;
      t_last_in[k] = cycle;
    end

    // output beat taken at this edge; every codeword leaves as 576 beats
    if (p_out_valid === 1'b1 && out_ready === 1'b1) begin
      k        = out_beats / BEATS_PER_CODEWORD;
      position = out_beats % BEATS_PER_CODEWORD;
      out_beats++;
      if (k >= cw_count || t_first_in[k] < 0) begin
        fail($sformatf("output beat of codeword %0d, which was never sent (id %h status %h)", k, p_out_id, p_out_status));
        return;
      end
      if (p_out_id !== 8'(k) || p_out_first !== (position == 0) || p_out_last !== (position == BEATS_PER_CODEWORD - 1))
        fail($sformatf("codeword %0d beat %0d: id %h first %b last %b", k, position, p_out_id, p_out_first, p_out_last));
      if (position == 0)
        cw_status[k] = p_out_status;
      else if (p_out_status !== cw_status[k])
        fail($sformatf("codeword %0d beat %0d: status %h after %h", k, position, p_out_status, cw_status[k]));
      if (cw_pool[k] < 0 && p_out_data !== (position == 0 ? cw_hard[k] : 64'h0))
        fail($sformatf("one-beat codeword %0d beat %0d: data %h", k, position, p_out_data));
      if (position == 8)
        t_row0_out[k] = cycle;
      if (position == BEATS_PER_CODEWORD - 1) begin
        t_last_out[k] = cycle;
        left_count++;
      end
    end
  endtask

  // ---------------------------------------------------------------- register side
  task automatic observe_axi();
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail("an AXI ready or valid output is unknown");

    aw_taken = s_axi_awvalid === 1'b1 && p_awready === 1'b1;
    w_taken  = s_axi_wvalid === 1'b1 && p_wready === 1'b1;
    ar_taken = s_axi_arvalid === 1'b1 && p_arready === 1'b1;
    b_taken  = p_bvalid === 1'b1 && s_axi_bready === 1'b1;
    r_taken  = p_rvalid === 1'b1 && s_axi_rready === 1'b1;

    if (b_taken)
      b_taken_resp = p_bresp;
    if (r_taken) begin
      r_taken_data = p_rdata;
      r_taken_resp = p_rresp;
    end

    // a write held in both halves takes effect at this clk_axi edge
    if (aw_held && w_held) begin
      if (s_axi_bvalid !== 1'b1 || p_bvalid === 1'b1)
        fail("s_axi_bvalid did not rise in the clk_axi cycle after the write was held");
      b_rise_edge = cycle;
      if (held_address == ADDR_CTRL) begin
        if (write_count >= MAX_WRITES) begin
          fail("more CTRL writes than the bench logs");
          finish_run();
        end
        ctrl_model               = held_data & ctrl_mask;
        write_edge[write_count]  = cycle;
        write_value[write_count] = ctrl_model;
        write_count++;
      end
      aw_held = 1'b0;
      w_held  = 1'b0;
    end else if (s_axi_bvalid === 1'b1 && p_bvalid !== 1'b1)
      fail("s_axi_bvalid rose without a write held");

    if (aw_taken) begin
      aw_held      = 1'b1;
      held_address = s_axi_awaddr;
    end
    if (w_taken) begin
      w_held    = 1'b1;
      held_data = s_axi_wdata;
      if (s_axi_wstrb !== 4'hF)
        fail("bench writes whole words only");
    end
  endtask

  // ---------------------------------------------------------------- waiting
  // wait_edge(n) returns at the falling edge after rising edge n, where the
  // inputs for edge n + 1 are driven.
  task automatic wait_edge(input longint edge_number);
    while (cycle < edge_number)
      @(tick);
  endtask

  // The first clk_axi edge at or after an edge, from the phase pattern that
  // the edge monitor drives (axi_phase toggles at every falling edge).
  function automatic longint axi_edge_from(longint edge_number);
    longint m;
    m = cycle + 1;
    while (m < edge_number || (phase_at_edge ^ bit'((m - 1 - cycle) % 2)) == 1'b0)
      m++;
    return m;
  endfunction

  // ---------------------------------------------------------------- ingest driver
  task automatic idle_input();
    in_valid = 1'b0;
    in_first = 1'b0;
    in_id    = 8'h00;
    in_hard  = 64'h0;
    in_rel   = 64'h0;
  endtask

  // Sends codeword k at full rate, its first beat offered for edge
  // first_edge (or at once when it is negative), and returns where its last
  // beat was taken.
  task automatic send_codeword(input int k, input longint first_edge);
    int beats;
    int source;
    int waited;
    beats  = cw_pool[k] < 0 ? 1 : BEATS_PER_CODEWORD;
    source = cw_pool[k] < 0 ? 0 : cw_pool[k] * BEATS_PER_CODEWORD;
    if (first_edge >= 0) begin
      if (cycle >= first_edge)
        fail($sformatf("codeword %0d planned for edge %0d, which has passed", k, first_edge));
      wait_edge(first_edge - 1);
    end
    for (int b = 0; b < beats; b++) begin
      offered_cw   = k;
      offered_beat = b;
      in_valid     = 1'b1;
      in_first     = b == 0;
      in_id        = b == 0 ? 8'(k) : ~8'(k);
      in_hard      = beat_mem[source + b][127:64];
      in_rel       = beat_mem[source + b][63:0];
      if (b == 0)
        cw_hard[k] = in_hard;
      waited = 0;
      do begin
        @(tick);
        waited++;
        if (waited > int'(STALL_LIMIT)) begin
          fail($sformatf("codeword %0d beat %0d not taken in %0d cycles", k, b, STALL_LIMIT));
          finish_run();
        end
      end while (!in_taken);
    end
    idle_input();
  endtask

  // ---------------------------------------------------------------- AXI master
  bit axi_busy;

  task automatic axi_claim();
    while (axi_busy)
      @(tick);
    axi_busy = 1'b1;
  endtask

  task automatic wait_axi(inout int ticks, input string what);
    @(tick);
    ticks++;
    if (ticks > 2 * AXI_TIMEOUT) begin
      fail({"AXI ", what, " not answered"});
      finish_run();
    end
  endtask

  // Writes a whole word, offered for acceptance at clk_axi edge accept_edge
  // (or at once when it is negative), and returns the edge at which
  // s_axi_bvalid rose.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input longint accept_edge,
                           output longint effect_edge);
    int     ticks;
    bit     address_done;
    bit     data_done;
    longint accepted;
    axi_claim();
    if (accept_edge >= 0)
      wait_edge(accept_edge - 1);
    ticks         = 0;
    address_done  = 1'b0;
    data_done     = 1'b0;
    accepted      = -1;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    while (!(address_done && data_done)) begin
      wait_axi(ticks, "write");
      if (aw_taken) begin
        address_done  = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (address_done && data_done)
        accepted = cycle;
    end
    if (accept_edge >= 0 && accepted != accept_edge)
      fail($sformatf("write of %h planned for edge %0d was accepted at edge %0d", data, accept_edge, accepted));
    do
      wait_axi(ticks, "write response");
    while (!b_taken);
    effect_edge = b_rise_edge;
    if (b_taken_resp !== RESP_OKAY)
      fail($sformatf("write of %h to %h answered %b", data, address, b_taken_resp));
    axi_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int ticks;
    axi_claim();
    ticks         = 0;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do
      wait_axi(ticks, "read address");
    while (!ar_taken);
    s_axi_arvalid = 1'b0;
    do
      wait_axi(ticks, "read response");
    while (!r_taken);
    data = r_taken_data;
    if (r_taken_resp !== RESP_OKAY)
      fail($sformatf("read of %h answered %b", address, r_taken_resp));
    axi_busy = 1'b0;
  endtask

  task automatic expect_ctrl(input logic [31:0] value);
    logic [31:0] data;
    axi_read(ADDR_CTRL, data);
    if (data !== value)
      fail($sformatf("CTRL reads %h, expected %h", data, value));
  endtask

  task automatic write_ctrl(input logic [31:0] value, input longint accept_edge, output longint effect_edge);
    axi_write(ADDR_CTRL, value, accept_edge, effect_edge);
    expect_ctrl(value & ctrl_mask);
  endtask

  // ---------------------------------------------------------------- helpers
  task automatic wait_left(input int count);
    while (left_count < count)
      @(tick);
  endtask

  task automatic drain();
    wait_left(cw_count);
    repeat (20) begin
      @(tick);
      if (out_valid === 1'b1)
        fail("output offered after the last codeword left");
    end
  endtask

  function automatic logic [31:0] ctrl_with(input int iterations);
    return (ctrl_reset & ~32'hF) | 32'(iterations);
  endfunction

  // ---------------------------------------------------------------- revision
  // The revision follows from ID and the reset value of CTRL; +revision
  // names the one the build is meant to be.
  task automatic find_revision();
    logic [31:0] id;
    logic [31:0] value;
    axi_read(ADDR_ID, id);
    axi_read(ADDR_CTRL, value);
    if (id === ID_AB && value === CTRL_RESET_A)
      revision = "A";
    else if (id === ID_A1 && value === CTRL_RESET_A)
      revision = "A1";
    else if (id === ID_AB && value === CTRL_RESET_B)
      revision = "B";
    else begin
      fail($sformatf("ID %h with CTRL %h after reset is no known revision", id, value));
      finish_run();
    end
    ctrl_reset = value;
    ctrl_mask  = revision == "B" ? MASK_B : MASK_A;
    ctrl_model = ctrl_reset;
    $display("revision %s: ID %h, CTRL %h after reset", revision, id, value);
    if (revision_wanted != "" && revision_wanted != revision)
      fail({"build is meant for revision ", revision_wanted, ", the block reads as revision ", revision});
  endtask

  // ---------------------------------------------------------------- CTRL moved while a first beat waits
  // Codewords 0 and 1 hold both slots for 15 iterations each. CTRL moves to
  // max_iter 4 while codeword 1 arrives, codeword 2's first beat is taken and
  // then waits behind codeword 0, and 200 cycles after that transfer CTRL
  // moves to max_iter 7. Codeword 2 must run four iterations.
  task automatic test_waiting_first_beat();
    int     first;
    longint effect_15;
    longint effect_4;
    longint effect_7;
    int     k;
    new_codeword(pool[0], first);
    new_codeword(pool[1], k);
    new_codeword(pool[2], k);

    write_ctrl(ctrl_with(15), -1, effect_15);
    fork
      begin
        send_codeword(first, -1);
        send_codeword(first + 1, -1);
        send_codeword(first + 2, -1);
      end
      begin
        while (cw_in_beats[first + 1] < 500)
          @(tick);
        write_ctrl(ctrl_with(4), -1, effect_4);
        while (t_first_in[first + 2] < 0)
          @(tick);
        write_ctrl(ctrl_with(7), axi_edge_from(t_first_in[first + 2] + 200), effect_7);
      end
    join
    drain();

    $display("waiting: CTRL %h from edge %0d, %h from edge %0d, %h from edge %0d",
             ctrl_with(15) & ctrl_mask, effect_15, ctrl_with(4) & ctrl_mask, effect_4, ctrl_with(7) & ctrl_mask, effect_7);
    $display("waiting: codeword %0d first beat taken at edge %0d, row 0 of codeword %0d left at edge %0d",
             first + 2, t_first_in[first + 2], first, t_row0_out[first]);
    if (t_row0_out[first] <= effect_7)
      fail("codeword 2's first beat did not wait past the max_iter 7 write, so the case is not made");
    for (k = first; k < first + 3; k++) begin
      cw_judged[k] = 1'b1;
      $display("waiting: codeword %0d status %h, expected %h", k, cw_status[k], expected_status(k));
      if (cw_status[k] !== expected_status(k))
        fail($sformatf("codeword %0d left with status %h, expected %h (CTRL %h in force at its first beat)",
                       k, cw_status[k], expected_status(k), ctrl_before(t_first_in[k])));
    end
  endtask

  // ---------------------------------------------------------------- boundary points
  // One point: a CTRL write whose effect lands offset edges after the
  // transfer edge of codeword k's first beat (before it for a negative
  // offset). At HEAD and SKID points the held output port keeps the slot row
  // that the first beat needs until well after both.
  task automatic run_point(input int kind, input int offset, input int k);
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint      accept_edge;
    longint      first_edge;
    longint      effect;
    int          n;

    old_value   = ctrl_model;
    new_value   = ctrl_with(max_iter_of(old_value) == 1 ? 2 : 1);
    accept_edge = axi_edge_from(cycle + OFFSET_SPAN + 6);
    first_edge  = accept_edge + 2 - offset;

    fork
      write_ctrl(new_value, accept_edge, effect);
      begin
        if (kind == SKID)
          send_codeword(k - 1, first_edge - 1);
        send_codeword(k, first_edge);
      end
      if (kind != FREE) begin
        wait_edge((first_edge > accept_edge + 2 ? first_edge : accept_edge + 2) + HOLD_AFTER);
        hold_left = k - 1;
      end
    join

    n                  = point_count;
    point_kind[n]      = kind;
    point_cw[n]        = k;
    point_offset[n]    = offset;
    point_effect[n]    = effect;
    point_old[n]       = old_value & ctrl_mask;
    point_new[n]       = new_value & ctrl_mask;
    point_count++;

    if (effect - t_first_in[k] != longint'(offset))
      fail($sformatf("codeword %0d: first beat at edge %0d and write effect at edge %0d, planned %0d apart",
                     k, t_first_in[k], effect, offset));
  endtask

  // The arrangement of each point, judged once the codewords have left.
  task automatic check_arrangement(input int n);
    int     k;
    longint first_edge;
    k          = point_cw[n];
    first_edge = t_first_in[k];
    case (point_kind[n])
      FREE: begin
        if (k >= 2 && t_last_out[k - 2] >= first_edge)
          fail($sformatf("codeword %0d: its slot was still held at its first beat", k));
        if (t_last_in[k] - first_edge != longint'(BEATS_PER_CODEWORD - 1))
          fail($sformatf("codeword %0d: beats stalled, so its first beat may have waited", k));
      end
      HEAD: begin
        if (t_row0_out[k - 2] < first_edge + HOLD_AFTER)
          fail($sformatf("codeword %0d: row 0 of its slot was freed at edge %0d, so its first beat did not wait",
                         k, t_row0_out[k - 2]));
      end
      default: begin
        if (t_first_in[k - 1] != first_edge - 1 || t_row0_out[k - 3] <= first_edge)
          fail($sformatf("codeword %0d: the one-beat codeword before it was not waiting at its first beat", k));
        if (t_row0_out[k - 2] < first_edge + HOLD_AFTER)
          fail($sformatf("codeword %0d: row 0 of its slot was freed at edge %0d, so its first beat did not wait",
                         k, t_row0_out[k - 2]));
      end
    endcase
  endtask

  // A line per point and one per kind naming the offsets at which the new
  // CTRL acted.
  task automatic report_points(input int kind, input string name);
    string newer;
    string older;
    int    k;
    bit    used_new;
    bit    rule_new;
    newer = "";
    older = "";
    for (int n = 0; n < point_count; n++) begin
      if (point_kind[n] != kind)
        continue;
      check_arrangement(n);
      k        = point_cw[n];
      used_new = cw_status[k][7:4] == 4'(max_iter_of(point_new[n]));
      rule_new = t_first_in[k] > point_effect[n];
      cw_judged[k] = 1'b1;
      $display("boundary %s: effect - transfer %3d, first beat edge %0d, bvalid rise edge %0d, status %h (old max_iter %0d, new %0d): %s CTRL, rule %s",
               name, point_offset[n], t_first_in[k], point_effect[n], cw_status[k], max_iter_of(point_old[n]),
               max_iter_of(point_new[n]), used_new ? "new" : "old", rule_new ? "new" : "old");
      if (used_new)
        newer = {newer, $sformatf(" %0d", point_offset[n])};
      else
        older = {older, $sformatf(" %0d", point_offset[n])};
      if (cw_status[k] !== expected_status(k))
        fail($sformatf("boundary %s: effect %0d edges after the first beat, codeword %0d status %h, expected %h",
                       name, point_offset[n], k, cw_status[k], expected_status(k)));
    end
    $display("boundary %s: new CTRL at offsets%s; old CTRL at offsets%s", name, newer, older);
  endtask

  // ---------------------------------------------------------------- sweeps
  task automatic sweep_free();
    int k;
    for (int offset = -OFFSET_SPAN; offset <= OFFSET_SPAN; offset++) begin
      new_codeword(pool[(offset + OFFSET_SPAN) % POOL_SIZE], k);
      wait_left(k - 1);
      wait_edge(cycle + 16);
      run_point(FREE, offset, k);
    end
    drain();
    report_points(FREE, "free");
  endtask

  // Two codewords fill both slots and the output is held, so each first beat
  // waits for the codeword two before it. Each point lets one more codeword
  // leave.
  task automatic sweep_head();
    int k;
    new_codeword(pool[0], k);
    hold_left = k;
    hold_on   = 1'b1;
    send_codeword(k, -1);
    new_codeword(pool[1], k);
    send_codeword(k, -1);
    for (int offset = -OFFSET_SPAN; offset <= OFFSET_SPAN; offset++) begin
      new_codeword(pool[(offset + OFFSET_SPAN) % POOL_SIZE], k);
      if (hold_left != k - 2)
        fail("output hold out of step");
      run_point(HEAD, offset, k);
    end
    hold_on = 1'b0;
    drain();
    report_points(HEAD, "head");
  endtask

  // One-beat codewords alternate with full ones. The output is held after
  // the full codeword four before each point, so the one-beat codeword two
  // before keeps row 0 of its slot, the one-beat codeword just before waits
  // in the buffer, and the first beat under test arrives behind it.
  task automatic sweep_skid();
    int k;
    new_codeword(pool[0], k);
    hold_left = k + 1;
    hold_on   = 1'b1;
    send_codeword(k, -1);
    new_codeword(-1, k);
    send_codeword(k, -1);
    new_codeword(pool[1], k);
    send_codeword(k, -1);
    for (int offset = -OFFSET_SPAN; offset <= OFFSET_SPAN; offset++) begin
      new_codeword(-1, k);
      new_codeword(pool[(offset + OFFSET_SPAN) % POOL_SIZE], k);
      if (hold_left != k - 3)
        fail("output hold out of step");
      run_point(SKID, offset, k);
    end
    hold_on = 1'b0;
    drain();
    report_points(SKID, "skid");
  endtask

  // ---------------------------------------------------------------- watchdog
  initial begin : watchdog
    longint last_progress;
    int     last_out;
    wait (period_ps > 0);
    last_progress = 0;
    last_out      = 0;
    forever begin
      @(tick);
      if (out_beats != last_out || left_count == cw_count) begin
        last_out      = out_beats;
        last_progress = cycle;
      end
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no output beat for %0d cycles", STALL_LIMIT));
        finish_run();
      end
      if (cycle > MAX_CYCLES) begin
        fail("run longer than its cycle limit");
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------- main
  initial begin : main
    errors        = 0;
    cycle         = 0;
    finished      = 1'b0;
    started       = 1'b0;
    period_ps     = 0;
    cw_count      = 0;
    left_count    = 0;
    out_beats     = 0;
    write_count   = 0;
    point_count   = 0;
    hold_on       = 1'b0;
    hold_left     = 0;
    axi_busy      = 1'b0;
    aw_held       = 1'b0;
    w_held        = 1'b0;
    b_rise_edge   = -1;
    phase_at_edge = 1'b0;
    offered_cw    = 0;
    offered_beat  = 0;
    revision      = "";
    ctrl_reset    = CTRL_RESET_A;
    ctrl_mask     = MASK_A;
    ctrl_model    = CTRL_RESET_A;

    // run options
    cases_folder    = "tests/cases";
    revision_wanted = "";
    period_ns       = 1.111;
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("revision=%s", revision_wanted));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps  = int'(period_ns * 1000.0) - high_ps;

    // ports before the first edge, both resets asserted
    $assertoff;
    axi_phase     = 1'b0;
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 8'h00;
    out_ready     = 1'b1;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    idle_input();
    load_pool();
    $display("ctrl run, clk period %0d ps, cases from %s", high_ps + low_ps, cases_folder);
    period_ps = high_ps + low_ps;

    // The design's assertions come on once the core reset has acted, since
    // they are guarded by the synchronized reset.
    repeat (4) @(tick);
    $asserton;
    repeat (12) @(tick);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail("in_ready or out_valid high during the core reset");
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(tick);
    started = 1'b1;
    @(tick);
    if (in_ready !== 1'b1)
      fail("in_ready low after the core reset");

    find_revision();
    test_waiting_first_beat();
    sweep_free();
    sweep_head();
    sweep_skid();

    // every other codeword, by the same rule
    for (int k = 0; k < cw_count; k++)
      if (!cw_judged[k] && cw_status[k] !== expected_status(k))
        fail($sformatf("codeword %0d left with status %h, expected %h", k, cw_status[k], expected_status(k)));

    $display("ctrl run: %0d codewords, %0d CTRL writes, %0d boundary points", cw_count, write_count, point_count);
    finish_run();
  end

endmodule
