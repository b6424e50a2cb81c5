# ============================================================================
# synth.tcl : gatesyn synthesis of gcdec at the SS corner
# ============================================================================

# Inputs come from tools.mk: SYNTH_TOP, SYNTH_FILES, SYNTH_LIBS (macros last,
# since the first library sets the units), SYNTH_SDC, SYNTH_OUT, SYNTH_THREADS.
set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $env(SYNTH_THREADS)

# ---------------------------------------------------------------- libraries
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

# Weak cells crowd the pins as on the platform. DFFHQx4 and the flops with
# asynchronous controls or falling edges have no scan twin, and latches and
# scan flops only come from the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*}

# ---------------------------------------------------------------- register rules
# Registers keep their names and polarity, so the sign-off RTL check and the
# equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as groups of cells, optimised across their borders, so that
# every cell name starts with its unit's path and the floorplan can find it.
set_keep_hierarchy -all -min_size 200 -across

# ---------------------------------------------------------------- design
read_rtl -top $top {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ---------------------------------------------------------------- build
synthesize -stages $out_dir/stages

report_results
write_netlist -flat -paths $out_dir/gcdec_synth.v
report_cell_usage -flat > $out_dir/synth_stat.txt
report_design_area > $out_dir/synth_area.txt
report_estimate > $out_dir/synth_estimate.txt
