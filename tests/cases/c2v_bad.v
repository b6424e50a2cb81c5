// ============================================================================
// c2v_bad.v : C2V write stage case under the slack reserve
// ============================================================================

module c2v_bad (
  input  clk,
  input  in_data,
  output out_data
);

  wire [40:0] chain;
  wire        message_q;

  DFFHQNx1_ASAP7_75t_R \gen_cnu[0].u_cnu.u_ecs_output_low.entry[0][0]$_DFFE_PP_  (.CLK(clk), .D(in_data), .QN(chain[0]));
  BUFx2_ASAP7_75t_R u_logic_0 (.A(chain[0]), .Y(chain[1]));
  BUFx2_ASAP7_75t_R u_logic_1 (.A(chain[1]), .Y(chain[2]));
  BUFx2_ASAP7_75t_R u_logic_2 (.A(chain[2]), .Y(chain[3]));
  BUFx2_ASAP7_75t_R u_logic_3 (.A(chain[3]), .Y(chain[4]));
  BUFx2_ASAP7_75t_R u_logic_4 (.A(chain[4]), .Y(chain[5]));
  BUFx2_ASAP7_75t_R u_logic_5 (.A(chain[5]), .Y(chain[6]));
  BUFx2_ASAP7_75t_R u_logic_6 (.A(chain[6]), .Y(chain[7]));
  BUFx2_ASAP7_75t_R u_logic_7 (.A(chain[7]), .Y(chain[8]));
  BUFx2_ASAP7_75t_R u_logic_8 (.A(chain[8]), .Y(chain[9]));
  BUFx2_ASAP7_75t_R u_logic_9 (.A(chain[9]), .Y(chain[10]));
  BUFx2_ASAP7_75t_R u_logic_10 (.A(chain[10]), .Y(chain[11]));
  BUFx2_ASAP7_75t_R u_logic_11 (.A(chain[11]), .Y(chain[12]));
  BUFx2_ASAP7_75t_R u_logic_12 (.A(chain[12]), .Y(chain[13]));
  BUFx2_ASAP7_75t_R u_logic_13 (.A(chain[13]), .Y(chain[14]));
  BUFx2_ASAP7_75t_R u_logic_14 (.A(chain[14]), .Y(chain[15]));
  BUFx2_ASAP7_75t_R u_logic_15 (.A(chain[15]), .Y(chain[16]));
  BUFx2_ASAP7_75t_R u_logic_16 (.A(chain[16]), .Y(chain[17]));
  BUFx2_ASAP7_75t_R u_logic_17 (.A(chain[17]), .Y(chain[18]));
  BUFx2_ASAP7_75t_R u_logic_18 (.A(chain[18]), .Y(chain[19]));
  BUFx2_ASAP7_75t_R u_logic_19 (.A(chain[19]), .Y(chain[20]));
  BUFx2_ASAP7_75t_R u_logic_20 (.A(chain[20]), .Y(chain[21]));
  BUFx2_ASAP7_75t_R u_logic_21 (.A(chain[21]), .Y(chain[22]));
  BUFx2_ASAP7_75t_R u_logic_22 (.A(chain[22]), .Y(chain[23]));
  BUFx2_ASAP7_75t_R u_logic_23 (.A(chain[23]), .Y(chain[24]));
  BUFx2_ASAP7_75t_R u_logic_24 (.A(chain[24]), .Y(chain[25]));
  BUFx2_ASAP7_75t_R u_logic_25 (.A(chain[25]), .Y(chain[26]));
  BUFx2_ASAP7_75t_R u_logic_26 (.A(chain[26]), .Y(chain[27]));
  BUFx2_ASAP7_75t_R u_logic_27 (.A(chain[27]), .Y(chain[28]));
  BUFx2_ASAP7_75t_R u_logic_28 (.A(chain[28]), .Y(chain[29]));
  BUFx2_ASAP7_75t_R u_logic_29 (.A(chain[29]), .Y(chain[30]));
  BUFx2_ASAP7_75t_R u_logic_30 (.A(chain[30]), .Y(chain[31]));
  BUFx2_ASAP7_75t_R u_logic_31 (.A(chain[31]), .Y(chain[32]));
  BUFx2_ASAP7_75t_R u_logic_32 (.A(chain[32]), .Y(chain[33]));
  BUFx2_ASAP7_75t_R u_logic_33 (.A(chain[33]), .Y(chain[34]));
  BUFx2_ASAP7_75t_R u_logic_34 (.A(chain[34]), .Y(chain[35]));
  BUFx2_ASAP7_75t_R u_logic_35 (.A(chain[35]), .Y(chain[36]));
  BUFx2_ASAP7_75t_R u_logic_36 (.A(chain[36]), .Y(chain[37]));
  BUFx2_ASAP7_75t_R u_logic_37 (.A(chain[37]), .Y(chain[38]));
  BUFx2_ASAP7_75t_R u_logic_38 (.A(chain[38]), .Y(chain[39]));
  BUFx2_ASAP7_75t_R u_logic_39 (.A(chain[39]), .Y(chain[40]));
  DFFHQNx1_ASAP7_75t_R \gen_cnu[0].u_cnu.message[2][0]$_DFFE_PP_  (.CLK(clk), .D(chain[40]), .QN(message_q));
  INVx1_ASAP7_75t_R    u_out (.A(message_q), .Y(out_data));

endmodule
