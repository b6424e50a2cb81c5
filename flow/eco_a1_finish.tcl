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
set block [ord::get_db_block]

# ---------------------------------------------------------------- rule check of the routed nets
# The router took the held nets as fixed shapes, and it does not judge
# every rule against them (a corner spacing to a held wire was missed once).
# The spliced layout is checked over the box of the routed nets; a
# violation that one of them takes part in is written down, and the routing
# runs again with a blockage there.
set file [open $eco_dir/touched_nets.txt]
set touched [split [string trim [read $file]] \n]
close $file
set box ""
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set bounds [$wire getBBox]
    if {$bounds eq ""} continue
    set rect [lrange $bounds 0 end]
    lassign [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] x1 y1 x2 y2
    if {$box eq ""} {
        set box [list $x1 $y1 $x2 $y2]
    } else {
        lassign $box bx1 by1 bx2 by2
        set box [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
    }
}
set report $eco_dir/check_drc.rpt
drt::check_drc -box $box -output_file $report
set file [open $report]
set text [read $file]
close $file
set found {}
foreach item [lrange [split [string map [list "violation type" \x01] $text] \x01] 1 end] {
    set sources [lmap {- net} [regexp -all -inline {net:(\S+)} $item] { set net }]
    if {![llength [lmap net $sources { expr {$net in $touched ? $net : [continue]} }]]} continue
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $item -> x1 y1 x2 y2 layer]} {
        error "eco_a1: cannot read the violation '$item'"
    }
    lappend found [list $layer $x1 $y1 $x2 $y2 [join $sources ,]]
}
puts "eco_a1: rule check over [lmap value $box { format %.1f [expr {$value / 1000.0}] }] um: [llength $found] violations on the routed nets"
if {[llength $found]} {
    set file [open $eco_dir/avoid.txt a]
    foreach entry $found {
        puts $file [lrange $entry 0 4]
        puts "eco_a1: violation on [lindex $entry 0] at [lrange $entry 1 4] between [lindex $entry 5]"
    }
    close $file
    exit 0
}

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
close [open $eco_dir/clean w]
