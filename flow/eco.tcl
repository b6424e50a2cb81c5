# ============================================================================
# eco.tcl : last timing fixes on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

# The last number a report prints, over both corners.
proc reported {command} {
    with_output_to_variable text { eval $command }
    if {![regexp {(-?[\d.]+)\s*$} [string trim $text] -> value]} {
        error "eco: no figure in '$text'"
    }
    return $value
}

proc summary {label} {
    set values [list [reported {report_worst_slack -max -digits 1}] [reported {report_tns -max -digits 1}] \
        [reported {report_worst_slack -min -digits 1}] [reported {report_tns -min -digits 1}]]
    puts [format "eco: %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label {*}$values]
    return $values
}

# ---------------------------------------------------------------- routed timing
extract
lassign [summary "routed, before repair"] setup setup_total hold hold_total
set failing [expr {$setup < 0 || $hold < 0}]

# ---------------------------------------------------------------- repair round
# Fillers come out so that repair can place cells, and the routes of every
# net that repair touches are redone incrementally.
if {$failing} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup_margin 5 -hold_margin 5 -verbose
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 40 -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    extract
    summary "after one repair round"
} else {
    puts "eco: routed timing met, no change"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
