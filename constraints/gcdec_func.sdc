# ============================================================================
# gcdec_func.sdc : functional mode, both clocks at speed
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- speed grade
# GCDEC_GRADE names the speed grade, in the environment or as a variable of
# the sign-off mode: "900" (the default) or "1ghz". The budgets keep the same
# share of the core period in both grades: 40.5% for ingest, the clock phase
# and the scan ports, 49.5% for output, and 108% (54% of its own period) for
# AXI4-Lite.
set grade_table {
    900  {period 1111 ingest 450 output 550 axi 1200}
    1ghz {period 1000 ingest 405 output 495 axi 1080}
}
set grade 900
if {[info exists ::env(GCDEC_GRADE)] && $::env(GCDEC_GRADE) ne ""} {
    set grade $::env(GCDEC_GRADE)
}
if {![dict exists $grade_table $grade]} {
    error "gcdec_func.sdc: unknown speed grade '$grade'"
}
set budget [dict get $grade_table $grade]

# ---------------------------------------------------------------- clocks
create_clock -name clk -period [dict get $budget period] [get_ports clk]

# clk_axi is clk passed by the AXI clock gate in every second cycle. It is
# generated on the gate's output, so the enable flop never enters its latency.
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clkrst.u_axi_clock_gate.u_icg/GCLK]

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
# Scan shift is off in this mode. The layout flow sets FLOW_SCAN_EN_FREE to
# leave scan_en free, so that repair also sees the shift paths.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en is static in both modes and the shift budget lies far above
    # this period, so with it free only its hold paths are timed here.
    set_false_path -setup -from [get_ports scan_en]
}

set core_edge [at_mean_arrival clk]
set axi_edge  [at_mean_arrival clk_axi]

# ---------------------------------------------------------------- ingest (clk)
set ingest_inputs [get_ports {in_valid in_first in_id[*] in_hard[*] in_rel[*]}]
set_input_delay  {*}$core_edge -max [dict get $budget ingest] $ingest_inputs
set_input_delay  {*}$core_edge -min 0   $ingest_inputs
set_output_delay {*}$core_edge -max [dict get $budget ingest] [get_ports in_ready]
set_output_delay {*}$core_edge -min 0   [get_ports in_ready]

# ---------------------------------------------------------------- output (clk)
set_input_delay  {*}$core_edge -max [dict get $budget output] [get_ports out_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports out_ready]
set output_outputs [get_ports {out_valid out_first out_last out_id[*] out_status[*] out_data[*]}]
set_output_delay {*}$core_edge -max [dict get $budget output] $output_outputs
set_output_delay {*}$core_edge -min 0   $output_outputs

# ---------------------------------------------------------------- AXI4-Lite (clk_axi)
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$axi_edge -max [dict get $budget axi] $axi_inputs
set_input_delay  {*}$axi_edge -min 0    $axi_inputs
set_output_delay {*}$axi_edge -max [dict get $budget axi] $axi_outputs
set_output_delay {*}$axi_edge -min 0    $axi_outputs

# ---------------------------------------------------------------- clock phase and test (clk)
set_input_delay  {*}$core_edge -max [dict get $budget ingest] [get_ports axi_phase]
set_input_delay  {*}$core_edge -min 0   [get_ports axi_phase]

# The scan ports have real paths to the chain ends in this mode too, so they
# keep the ingest budget.
set_input_delay  {*}$core_edge -max [dict get $budget ingest] [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_edge -max [dict get $budget ingest] [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {scan_out[*]}]

# ---------------------------------------------------------------- C2V write stage reserve
# Revision B adds its threshold compare in front of the C2V write registers,
# so the layout flow keeps 350 ps of setup slack on every path into them at
# SS. The flow sets FLOW_C2V_RESERVE to that figure, and the reserve is added
# to the setup uncertainty of those registers' clock pins; the sign-off and
# the views read the plain budget.
if {[info exists ::env(FLOW_C2V_RESERVE)]} {
    set_clock_uncertainty -setup [expr {35 + $::env(FLOW_C2V_RESERVE)}] \
        [get_pins {gen_cnu*.u_cnu.message*/CLK}]
}

# ---------------------------------------------------------------- resets
# rst_n and axi_rst_n are asynchronous and feed only the first stage of their
# two-flop synchronizers. The zero input delays only give the paths a start
# clock. One clk period bounds the wire, and a hold check on an asynchronous
# input means nothing.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock clk_axi [get_ports axi_rst_n]
set_max_delay [dict get $budget period] -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
