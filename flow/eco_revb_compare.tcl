# ============================================================================
# eco_revb_compare.tcl : registers whose next state differs between revisions
# ============================================================================

# Usage: tclsh eco_revb_compare.tcl NETLIST_A NETLIST_B LIST LIBERTY...
# Registers pair by name, gates and nets do not. Each input pin of a
# register, clock gate or macro and each output port is compared by the
# value of its fan-in cone over 512 random vectors, drawn by name at the
# ports and at register and macro outputs, and by the names that the cone
# reaches, and a match is confirmed over a second set of 512. A nearly
# constant value is not trusted, and such a cone must also be written alike
# in both. Clock pins are compared by the clock gate
# or port that drives them. A cone that differs only in its structure is
# brought in too, which costs cells but not correctness.
lassign $argv netlist_a netlist_b list_file
set liberty_files [lrange $argv 3 end]
source [file join [file dirname [info script]] eco_revb_netlist.tcl]
expr {srand(7)}

netlist::read_functions $liberty_files
netlist::read_netlist a $netlist_a
netlist::read_netlist b $netlist_b
set ends_a [netlist::end_points a]
set ends_b [netlist::end_points b]

proc clock_source {tag net} {
    if {![info exists netlist::driver($tag,$net)]} { return "open" }
    join $netlist::driver($tag,$net) /
}

# ---------------------------------------------------------------- comparison
set changed {}
set added {}
set removed {}
dict for {end net} $ends_b {
    set pin [lindex [split $end /] end]
    if {![dict exists $ends_a $end]} {
        lappend added $end
        continue
    }
    set other [dict get $ends_a $end]
    if {[netlist::clock_pin $pin]} {
        set same [expr {[clock_source a $other] eq [clock_source b $net]}]
    } else {
        set value [netlist::net_value b $net]
        set same [expr {[netlist::net_value a $other] == $value
                        && [netlist::net_support a $other] == [netlist::net_support b $net]}]
        if {$same && ![netlist::informative $value]} {
            set same [expr {[netlist::structure a $other] eq [netlist::structure b $net]}]
        } elseif {$same} {
            set same [expr {[netlist::second_value a $other] == [netlist::second_value b $net]}]
        }
    }
    if {!$same} { lappend changed $end }
}
dict for {end net} $ends_a {
    if {![dict exists $ends_b $end]} { lappend removed $end }
}

# ---------------------------------------------------------------- list
set file [open $list_file w]
foreach {kind ends} [list new $added changed $changed removed $removed] {
    foreach end [lsort -dictionary $ends] {
        puts $file "$kind $end"
        puts "eco_compare: $kind $end"
    }
}
close $file

set gates [netlist::cone b [lmap end [concat $added $changed] { dict get $ends_b $end }]]
puts [format "eco_compare: %d end points new, %d changed, %d removed; revision B's cones of them hold %d gates" \
    [llength $added] [llength $changed] [llength $removed] [llength $gates]]
if {[llength $removed]} {
    puts "eco_compare: revision B drops end points, which the ECO stage does not remove"
    exit 1
}
