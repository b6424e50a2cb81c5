// ============================================================================
// gcdec_redecode_chien.sv : sixteen-lane root search over row positions
// ============================================================================

module gcdec_redecode_chien (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       clock_enable,
  input  logic       reset,
  input  logic       start,
  input  logic [9:0] coefficient3,
  input  logic [9:0] coefficient2,
  input  logic [9:0] coefficient1,
  input  logic [9:0] coefficient0,
  output logic       constant_nonzero,
  output logic       root_valid,
  output logic [9:0] root_position,
  output logic       done
);

  import gcdec_pkg::gf_mul;
  import gcdec_redecode_pkg::alpha_power;

  localparam int LANES = 16;
  localparam int STEPS = 36;

  localparam logic [9:0] STEP1 = alpha_power(LANES);
  localparam logic [9:0] STEP2 = alpha_power(2 * LANES);
  localparam logic [9:0] STEP3 = alpha_power(3 * LANES);

  // ---------------------------------------------------------------- locator terms
  logic [9:0] term3;
  logic [9:0] term2;
  logic [9:0] term1;
  logic [9:0] constant;
  logic [5:0] step;
  logic       running;

  assign constant_nonzero = (constant != 10'd0);

  // ---------------------------------------------------------------- lane evaluation
  logic [LANES-1:0] lane_hit;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    localparam logic [9:0] LANE1 = alpha_power(lane);
    localparam logic [9:0] LANE2 = alpha_power(2 * lane);
    localparam logic [9:0] LANE3 = alpha_power(3 * lane);

    logic [9:0] value;

    assign value = gf_mul(term3, LANE3) ^ gf_mul(term2, LANE2) ^ gf_mul(term1, LANE1) ^ constant;
    assign lane_hit[lane] = (value == 10'd0);
  end

  // ---------------------------------------------------------------- hit serialization
  // Hits wait in a register and leave one a cycle, lowest lane first, so the
  // roots come out in ascending order. The search holds while any hit waits,
  // which costs one cycle a root and keeps the hold decision shallow.
  logic [LANES-1:0] hits;
  logic [5:0]       hits_step;
  logic [LANES-1:0] lowest_hit;
  logic [LANES-1:0] remaining_hits;
  logic [3:0]       lowest_lane;
  logic             evaluate;
  logic             finish;

  assign lowest_hit     = hits & (~hits + LANES'(1));
  assign remaining_hits = hits & ~lowest_hit;
  assign evaluate       = running && (step != 6'(STEPS)) && (hits == '0);
  assign finish         = running && (step == 6'(STEPS)) && (hits == '0);

  always_comb begin
    lowest_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lowest_hit[lane]) lowest_lane = lowest_lane | 4'(lane);
    end
  end

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk) begin
    if (reset) begin
      running    <= 1'b0;
      step       <= '0;
      hits       <= '0;
      root_valid <= 1'b0;
      done       <= 1'b0;
    end else begin
      root_valid <= (hits != '0);
      done       <= finish;
      if (start) begin
        running <= 1'b1;
        step    <= '0;
        hits    <= '0;
      end else if (evaluate) begin
        step <= step + 6'd1;
        hits <= lane_hit;
      end else begin
        running <= running && !finish;
        hits    <= remaining_hits;
      end
    end
  end

  // ---------------------------------------------------------------- datapath
  always_ff @(posedge clk) begin
    root_position <= {hits_step, lowest_lane};
  end

  // ---------------------------------------------------------------- term clock gates
  logic terms_load;
  logic terms_clk;
  logic constant_load;
  logic constant_clk;

  assign terms_load    = clock_enable & (start | evaluate);
  assign constant_load = clock_enable & start;

  gcdec_clock_gate u_gate_terms (
    .clk         (clk),
    .enable      (terms_load),
    .test_enable (scan_en),
    .gated_clk   (terms_clk)
  );

  gcdec_clock_gate u_gate_constant (
    .clk         (clk),
    .enable      (constant_load),
    .test_enable (scan_en),
    .gated_clk   (constant_clk)
  );

  always_ff @(posedge terms_clk) begin
    if (start) begin
      term3 <= coefficient3;
      term2 <= coefficient2;
      term1 <= coefficient1;
    end else begin
      term3     <= gf_mul(term3, STEP3);
      term2     <= gf_mul(term2, STEP2);
      term1     <= gf_mul(term1, STEP1);
      hits_step <= step;
    end
  end

  always_ff @(posedge constant_clk) begin
    constant <= coefficient0;
  end

endmodule
