# ============================================================================
# c2v_bad.sdc : constraints of the C2V write stage case
# ============================================================================

create_clock -name clk -period 1111 [get_ports clk]
set_input_delay  450 -clock clk [get_ports in_data]
set_output_delay 450 -clock clk [get_ports out_data]
