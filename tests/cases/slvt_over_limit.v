// ============================================================================
// slvt_over_limit.v : netlist with half its cells SLVT, a failing case
// ============================================================================

module slvt_over_limit (input a, input b, output y, output z);
  wire n1;
  wire n2;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL   u_inv  (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R    u_buf  (.A(n2), .Y(y));
  INVx1_ASAP7_75t_L    u_out  (.A(a), .Y(z));
  TAPCELL_ASAP7_75t_R  u_tap  ();
endmodule
