// ============================================================================
// gcdec_clkrst.sv : divided register clock and reset synchronizers
// ============================================================================

module gcdec_clkrst (
  input  logic clk,
  input  logic axi_phase,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic scan_en,
  output logic clk_axi,
  output logic core_reset,
  output logic axi_reset
);

  // ---------------------------------------------------------------- register clock
  // The phase register is never reset, so the divided clock keeps the fabric's
  // phase through every reset.
  logic axi_phase_q;

  always_ff @(posedge clk) begin
    axi_phase_q <= axi_phase;
  end

  gcdec_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_phase_q),
    .test_enable (scan_en),
    .gated_clk   (clk_axi)
  );

  // ---------------------------------------------------------------- resets
  gcdec_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (core_reset)
  );

  gcdec_reset_sync u_axi_reset_sync (
    .clk        (clk_axi),
    .reset_n_in (axi_rst_n),
    .reset      (axi_reset)
  );

endmodule
