# ============================================================================
# gcdec_shift.sdc : scan shift mode, every flop on clk at 100 MHz
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clocks
# In shift every clock gate, the AXI one included, passes clk through its test
# enable, so clk is the only clock.
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The fake SRAMs have a typical view only, so their cells carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------- mode
# Shift mode is defined by scan_en held high.
set_case_analysis 1 [get_ports scan_en]

set core_edge [at_mean_arrival clk]

# ---------------------------------------------------------------- scan ports
set_input_delay  {*}$core_edge -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_edge -min 0    [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_edge -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0    [get_ports {scan_out[*]}]

# ---------------------------------------------------------------- functional ports
# The functional budgets keep their share of the period: 40.5% for ingest and
# the clock phase, 49.5% for output, 54% for AXI4-Lite.
set ingest_inputs [get_ports {in_valid in_first in_id[*] in_hard[*] in_rel[*] axi_phase}]
set_input_delay  {*}$core_edge -max 4050 $ingest_inputs
set_input_delay  {*}$core_edge -min 0    $ingest_inputs
set_output_delay {*}$core_edge -max 4050 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0    [get_ports in_ready]

set_input_delay  {*}$core_edge -max 4950 [get_ports out_ready]
set_input_delay  {*}$core_edge -min 0    [get_ports out_ready]
set output_outputs [get_ports {out_valid out_first out_last out_id[*] out_status[*] out_data[*]}]
set_output_delay {*}$core_edge -max 4950 $output_outputs
set_output_delay {*}$core_edge -min 0    $output_outputs

set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$core_edge -max 5400 $axi_inputs
set_input_delay  {*}$core_edge -min 0    $axi_inputs
set_output_delay {*}$core_edge -max 5400 $axi_outputs
set_output_delay {*}$core_edge -min 0    $axi_outputs

# ---------------------------------------------------------------- resets
# rst_n and axi_rst_n are asynchronous and feed only the first stage of their
# two-flop synchronizers. The zero input delays only give the paths a start
# clock. One clk period bounds the wire, and a hold check on an asynchronous
# input means nothing.
set_input_delay 0 -clock clk [get_ports {rst_n axi_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
