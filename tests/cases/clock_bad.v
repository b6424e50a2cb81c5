// ============================================================================
// clock_bad.v : clock tree case over the insertion and skew limits
// ============================================================================

module clock_bad (
  input  clk,
  input  in_data,
  output out_data
);

  wire [24:0] late_clk;
  wire        early_q;
  wire        late_q;

  assign late_clk[0] = clk;

  BUFx2_ASAP7_75t_R u_delay_0 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_R u_delay_1 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_R u_delay_2 (.A(late_clk[2]), .Y(late_clk[3]));
  BUFx2_ASAP7_75t_R u_delay_3 (.A(late_clk[3]), .Y(late_clk[4]));
  BUFx2_ASAP7_75t_R u_delay_4 (.A(late_clk[4]), .Y(late_clk[5]));
  BUFx2_ASAP7_75t_R u_delay_5 (.A(late_clk[5]), .Y(late_clk[6]));
  BUFx2_ASAP7_75t_R u_delay_6 (.A(late_clk[6]), .Y(late_clk[7]));
  BUFx2_ASAP7_75t_R u_delay_7 (.A(late_clk[7]), .Y(late_clk[8]));
  BUFx2_ASAP7_75t_R u_delay_8 (.A(late_clk[8]), .Y(late_clk[9]));
  BUFx2_ASAP7_75t_R u_delay_9 (.A(late_clk[9]), .Y(late_clk[10]));
  BUFx2_ASAP7_75t_R u_delay_10 (.A(late_clk[10]), .Y(late_clk[11]));
  BUFx2_ASAP7_75t_R u_delay_11 (.A(late_clk[11]), .Y(late_clk[12]));
  BUFx2_ASAP7_75t_R u_delay_12 (.A(late_clk[12]), .Y(late_clk[13]));
  BUFx2_ASAP7_75t_R u_delay_13 (.A(late_clk[13]), .Y(late_clk[14]));
  BUFx2_ASAP7_75t_R u_delay_14 (.A(late_clk[14]), .Y(late_clk[15]));
  BUFx2_ASAP7_75t_R u_delay_15 (.A(late_clk[15]), .Y(late_clk[16]));
  BUFx2_ASAP7_75t_R u_delay_16 (.A(late_clk[16]), .Y(late_clk[17]));
  BUFx2_ASAP7_75t_R u_delay_17 (.A(late_clk[17]), .Y(late_clk[18]));
  BUFx2_ASAP7_75t_R u_delay_18 (.A(late_clk[18]), .Y(late_clk[19]));
  BUFx2_ASAP7_75t_R u_delay_19 (.A(late_clk[19]), .Y(late_clk[20]));
  BUFx2_ASAP7_75t_R u_delay_20 (.A(late_clk[20]), .Y(late_clk[21]));
  BUFx2_ASAP7_75t_R u_delay_21 (.A(late_clk[21]), .Y(late_clk[22]));
  BUFx2_ASAP7_75t_R u_delay_22 (.A(late_clk[22]), .Y(late_clk[23]));
  BUFx2_ASAP7_75t_R u_delay_23 (.A(late_clk[23]), .Y(late_clk[24]));

  DFFHQNx1_ASAP7_75t_R u_early (.CLK(clk),          .D(in_data), .QN(early_q));
  DFFHQNx1_ASAP7_75t_R u_late  (.CLK(late_clk[24]), .D(early_q), .QN(late_q));
  INVx1_ASAP7_75t_R    u_out   (.A(late_q), .Y(out_data));

  // The SRAM is clocked at the root, 538 ps before its only I/O register.
  fakeram_32x46 u_ram (.clk(clk), .ce_in(late_q), .we_in(late_q), .addr_in(), .wd_in(), .rd_out());

endmodule
