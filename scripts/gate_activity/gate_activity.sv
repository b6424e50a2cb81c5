// ============================================================================
// gate_activity.sv : enable activity of every clock gate
// ============================================================================

module gcdec_gate_activity (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned enabled_cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable) enabled_cycles <= enabled_cycles + 1;
  end

  final $display("GATE_ACTIVITY %m %0d %0d", enabled_cycles, cycles);

endmodule

bind gcdec_clock_gate gcdec_gate_activity u_activity (
  .clk    (clk),
  .enable (enable)
);
