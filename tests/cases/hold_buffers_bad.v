// ============================================================================
// hold_buffers_bad.v : hold buffer before an end point of no class
// ============================================================================

module hold_buffers_bad (
  input  clk,
  input  in_data,
  output out_data
);

  wire launch_q;
  wire held;
  wire stray_held;
  wire capture_q;

  DFFHQNx1_ASAP7_75t_R \u_ingest.skid_q[0]$_DFF_P_  (.CLK(clk), .D(in_data), .QN(launch_q));
  BUFx2_ASAP7_75t_R hold1 (.A(launch_q), .Y(held));
  DFFHQNx1_ASAP7_75t_R \u_ingest.skid_q[1]$_DFF_P_  (.CLK(clk), .D(held), .QN(capture_q));

  // No unit owns this register, so its buffer cannot be classed.
  BUFx2_ASAP7_75t_R hold2 (.A(capture_q), .Y(stray_held));
  DFFHQNx1_ASAP7_75t_R stray_q (.CLK(clk), .D(stray_held), .QN(out_data));

endmodule
