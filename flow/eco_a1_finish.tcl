# ============================================================================
# eco_a1_finish.tcl : spliced revision A1 layout into the flow's database
# ============================================================================

set eco_dir $::env(ECO_DIR)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $eco_dir/spliced.def
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(GCDEC_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- timing summary
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
foreach corner $::env(CORNERS) {
    foreach kind {max min} {
        with_output_to_variable text {
            report_checks -path_delay $kind -scenes $corner -format slack_only -digits 1
        }
        set slacks [lmap {- value} [regexp -all -inline -line {^\S.*\s(-?\d+\.\d+)$} $text] { set value }]
        if {![llength $slacks]} { error "eco_a1: no $kind slack at $corner" }
        puts [format "eco_a1: %s %s WNS %.1f ps" $corner [expr {$kind eq "max" ? "setup" : "hold"}] [tcl::mathfunc::min {*}$slacks]]
    }
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
