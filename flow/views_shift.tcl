# ============================================================================
# views_shift.tcl : constraints of the shift mode on the routed block
# ============================================================================

set out $::env(VIEW_DIR)

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb gcdec_views_shift.sdc
set_propagated_clock [all_clocks]
write_sdc -map_hpins $out/gcdec_shift.sdc
puts "views: shift mode constraints written to $out"
