# ============================================================================
# views.tcl : hand-off views of the routed block, one corner a session
# ============================================================================

# The session loads one corner's libraries only, since with several loaded
# the fast view takes the slow clock to output. The constraints are the
# functional ones without their driving cell, which would otherwise enter
# every arc of the model through the clock port.
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)

# The flow's own timing leaves scan_en free and keeps a reserve on the C2V
# write stage; the views hold scan_en at 0 and take the plain budget.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE) ::env(FLOW_C2V_RESERVE)

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb gcdec_views.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
# The platform has one set of extraction rules, so the SPEF files of the
# two corners hold the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/gcdec_$corner.spef
read_spef $out/gcdec_$corner.spef

# ---------------------------------------------------------------- timing model
write_timing_model -library_name gcdec_$corner $out/gcdec_$corner.lib

# ---------------------------------------------------------------- corner-free views
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/gcdec.lef
    write_verilog -remove_cells [find_physical_only_masters] $out/gcdec.v
    write_sdc -map_hpins $out/gcdec_func.sdc
}
puts "views: $corner corner written to $out"
