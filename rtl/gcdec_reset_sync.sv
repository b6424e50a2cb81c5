// ============================================================================
// gcdec_reset_sync.sv : two-flop synchronizer of a reset's assertion and release
// ============================================================================

module gcdec_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Plain flops on both edges, so that assertion also reaches the domain only at
  // its clock edges and never cuts a running handshake in mid-cycle.
  always_ff @(posedge clk) begin
    first_stage  <= reset_n_in;
    second_stage <= first_stage;
  end

  assign reset = !second_stage;

endmodule
