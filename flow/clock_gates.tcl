# ============================================================================
# clock_gates.tcl : gate sizes, clones and places before the tree
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc plain_name {object} { string map {\\ {}} [$object getName] }

proc unit_gate {name} {
    expr {[regexp {^u_gate_[a-z_]+\.u_icg$} $name]
          || [regexp {^gen_cnu\[\d+\]\.u_cnu\.u_gate_unit\.u_icg$} $name]
          || $name eq "u_clkrst.u_axi_clock_gate.u_icg"}
}

proc sink_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------- unit gates
# A unit gate drives the first level of its unit's branch, so it is the
# strong SLVT gate.
set unit_master  [$db findMaster ICGx8DC_ASAP7_75t_SL]
set group_master [$db findMaster ICGx4_ASAP7_75t_SL]
set group_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[unit_gate [plain_name $inst]]} {
        $inst swapMaster $unit_master
    } else {
        $inst swapMaster $group_master
        lappend group_gates $inst
    }
}

# ---------------------------------------------------------------- group gates
# A group gate drives its flops without a buffer. Where its flops spread over
# more than max_span_um or number more than max_fanout, the group is cut in
# two across its longer side, and each part gets its own copy of the gate,
# placed at the centre of its flops. The tree builder leaves the gates' nets
# unbuffered (cts_pre.tcl), so a part is kept to a load that an ICGx4 drives
# with a leaf buffer's slew.
set ::max_span_um 24.0
set ::max_fanout  24

proc split_sinks {sinks} {
    set xs [lmap sink $sinks { lindex [sink_location $sink] 0 }]
    set ys [lmap sink $sinks { lindex [sink_location $sink] 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [ord::dbu_to_microns [expr {max($dx, $dy)}]]
    if {$span <= $::max_span_um && [llength $sinks] <= $::max_fanout} {
        return [list $sinks]
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set keyed [lmap sink $sinks { list [lindex [sink_location $sink] $axis] $sink }]
    set ordered [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set half [expr {[llength $ordered] / 2}]
    concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]]] [split_sinks [lrange $ordered $half end]]
}

proc place_at_centre {inst sinks} {
    set xs [lmap sink $sinks { lindex [sink_location $sink] 0 }]
    set ys [lmap sink $sinks { lindex [sink_location $sink] 1 }]
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) - [[$inst getMaster] getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set clones 0
set fanouts {}
foreach gate $group_gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set sinks {}
    set other_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isSequential] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        } else {
            incr other_loads
        }
    }
    if {![llength $sinks] || $other_loads} {
        lappend fanouts [llength [$net getITerms]]
        continue
    }

    set parts [split_sinks $sinks]
    place_at_centre $gate [lindex $parts 0]
    lappend fanouts [llength [lindex $parts 0]]
    set copy 0
    foreach part [lrange $parts 1 end] {
        incr copy
        # The database keeps the netlist's escaped names, so the copies'
        # names are built from those, not from the plain ones.
        set name "[$gate getName]_copy$copy"
        set clone [odb::dbInst_create $block $group_master $name]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set clone_net [odb::dbNet_create $block "[$net getName]_copy$copy"]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        foreach sink $part {
            $sink disconnect
            $sink connect $clone_net
        }
        place_at_centre $clone $part
        lappend fanouts [llength $part]
        incr clones
    }
}
global_connect
detailed_placement

set fanouts [lsort -integer $fanouts]
set count [llength $fanouts]
if {$count} {
    puts [format "clock_gates: %d group gates (%d copies), fanout %d to %d, median %d, %d flops" \
        $count $clones [lindex $fanouts 0] [lindex $fanouts end] [lindex $fanouts [expr {$count / 2}]] \
        [tcl::mathop::+ {*}$fanouts]]
} else {
    puts "clock_gates: no group gates"
}
