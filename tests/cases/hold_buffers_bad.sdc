# ============================================================================
# hold_buffers_bad.sdc : constraints of the hold buffer case
# ============================================================================

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_input_delay  0 -clock clk [get_ports in_data]
set_output_delay 0 -clock clk [get_ports out_data]
