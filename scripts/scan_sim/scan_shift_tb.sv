// ============================================================================
// scan_shift_tb.sv : shift-mode flush of the gcdec netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam int  MAX_BITS  = 16384;
  localparam real PERIOD_NS = 10.0;

  // ---------------------------------------------------------------- ports
  logic        clk;
  logic        axi_phase;
  logic        rst_n;
  logic        axi_rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  logic        in_valid;
  logic        in_first;
  logic [7:0]  in_id;
  logic [63:0] in_hard;
  logic [63:0] in_rel;
  logic        out_ready;

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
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
    .in_ready      (),
    .in_first      (in_first),
    .in_id         (in_id),
    .in_hard       (in_hard),
    .in_rel        (in_rel),
    .out_valid     (),
    .out_ready     (out_ready),
    .out_first     (),
    .out_last      (),
    .out_id        (),
    .out_status    (),
    .out_data      (),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (s_axi_rready)
  );

  // ---------------------------------------------------------------- chain settings
  int length [CHAINS];
  int invert [CHAINS];
  int seed;
  int hold_axi_phase;
  int longest;
  int cycles;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain])) length[chain] = 0;
      if (!$value$plusargs($sformatf("chain_invert%0d=%%d", chain), invert[chain])) invert[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("hold_axi_phase=%d", hold_axi_phase)) hold_axi_phase = 0;
  end

  // ---------------------------------------------------------------- patterns
  // Each chain gets its own xorshift sequence, so that a chain that picks up
  // a neighbour's bits fails too.
  bit pattern [CHAINS][MAX_BITS];

  function automatic void fill_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      state = 32'h9E37_79B9 * (chain + 1) ^ seed;
      if (state == 0) state = 1;
      for (int position = 0; position < MAX_BITS; position++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][position] = state[0];
      end
    end
  endfunction

  // ---------------------------------------------------------------- results
  int known_after [CHAINS];
  int compared    [CHAINS];
  int mismatches  [CHAINS];
  int unknown     [CHAINS];
  int first_error [CHAINS];

  // ---------------------------------------------------------------- shift
  // The pattern bit of cycle c enters at clock edge c + 1. After edge e the
  // scan output shows bit e - length, inverted when the chain inverts. Every
  // cell starts unknown, so the first known output also measures the length.
  initial begin
    clk           = 1'b0;
    axi_phase     = 1'b0;
    rst_n         = 1'b1;
    axi_rst_n     = 1'b1;
    scan_en       = 1'b1;
    in_valid      = 1'b0;
    in_first      = 1'b0;
    in_id         = '0;
    in_hard       = '0;
    in_rel        = '0;
    out_ready     = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;

    #0;
    cycles = 2 * longest + 16;
    if (longest == 0 || cycles >= MAX_BITS) begin
      $display("scan_shift: error: chain lengths out of range (longest %0d)", longest);
      $fatal(1, "scan_shift: no usable chain length");
    end
    fill_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      known_after[chain] = -1;
      compared[chain]    = 0;
      mismatches[chain]  = 0;
      unknown[chain]     = 0;
      first_error[chain] = -1;
      scan_in[chain]     = pattern[chain][0];
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 4);

      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        observed = scan_out[chain];
        if (known_after[chain] < 0 && !$isunknown(observed)) known_after[chain] = cycle + 1;
        if (length[chain] > 0 && cycle + 1 >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle + 1 - length[chain]] ^ invert[chain][0];
          compared[chain]++;
          if ($isunknown(observed)) begin
            unknown[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle + 1;
          end else if (observed !== expected) begin
            mismatches[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle + 1;
          end
        end
        scan_in[chain] = pattern[chain][cycle + 1];
      end
      if (hold_axi_phase == 0) axi_phase = ~axi_phase;

      #(PERIOD_NS / 4) clk = 1'b0;
    end

    // ---------------------------------------------------------------- report
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d invert %0d known_after %0d compared %0d mismatches %0d unknown %0d first_error %0d",
               chain, length[chain], invert[chain], known_after[chain], compared[chain],
               mismatches[chain], unknown[chain], first_error[chain]);
    end
    $display("scan_shift: done cycles %0d time_ns %0d", cycles, $time);
    $finish;
  end

endmodule
