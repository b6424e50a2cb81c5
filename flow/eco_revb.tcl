# ============================================================================
# eco_revb.tcl : revision B patched into revision A's routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(GCDEC_ROOT)/flow/eco_revb_netlist.tcl
set eco_dir $::env(ECO_DIR)
set started [clock seconds]

proc plain_name {object} { string map {\\ {}} [$object getName] }

proc elapsed {} { expr {[clock seconds] - $::started} }

# ---------------------------------------------------------------- database and constraints
# Revision A's C2V reserve is the room for this change, so revision B is
# timed on the plain budget.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Settings of the router's own for repair, kept with the tools.
if {[info exists ::env(ECO_TOOL_SETTINGS)]} {
    source $::env(ECO_TOOL_SETTINGS)
}

proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

extract
unset -nocomplain ::env(FLOW_C2V_RESERVE)
set ::clock_tree_built 1
read_sdc $::env(GCDEC_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- timing summary
# The worst slack of one corner, over the path groups that slack_only lists.
proc worst_slack {kind corner} {
    with_output_to_variable text {
        report_checks -path_delay $kind -scenes $corner -format slack_only -digits 1
    }
    set slacks [regexp -all -inline -line {^\S.*\s(-?\d+\.\d+)$} $text]
    if {![llength $slacks]} {
        error "eco_revb: no $kind slack in '$text'"
    }
    tcl::mathfunc::min {*}[lmap {- value} $slacks { set value }]
}

proc timing_summary {label} {
    set line "eco_revb: $label,"
    foreach corner $::env(CORNERS) {
        append line [format " %s setup WNS %.1f ps hold WNS %.1f ps," $corner \
            [worst_slack max $corner] [worst_slack min $corner]]
    }
    with_output_to_variable setup_total { report_tns -max -digits 1 }
    with_output_to_variable hold_total  { report_tns -min -digits 1 }
    append line " TNS setup [lindex $setup_total end] hold [lindex $hold_total end]"
    puts $line
}

timing_summary "revision A routed"

# Fillers leave room for the new cells, and routes of the nets that the
# edits touch are brought up to date at the end of the session, on the
# flow's layers (clock nets on M6 and M7).
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- netlists
# Revision B's synthesized netlist, and revision A's database as a netlist,
# are read with the cell functions, so that nets of either can be valued.
write_verilog $eco_dir/revision_a.v
netlist::read_functions $::env(SLOW_LIB_FILES)
netlist::read_netlist b  $::env(ECO_NETLIST)
netlist::read_netlist db $eco_dir/revision_a.v
expr {srand(7)}

set insts {}
foreach inst [$block getInsts] { dict set insts [plain_name $inst] $inst }
set nets {}
foreach net [$block getNets] { dict set nets [plain_name $net] $net }

# Places of every cell at the start, to count the moves.
set start_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_places [plain_name $inst] [$inst getLocation]
    }
}

# A support set is a bit set as wide as the count of names, so it enters a
# key as a residue, which is far quicker to print than the whole number.
proc value_key {value support} {
    return "$value,[expr {$support % 2305843009213693951}]"
}

# Nets of the database by value and support, leaving out the nearly
# constant ones. A repeater's output ranks behind the net that it copies,
# which has the driver of revision A, and an input port's own net ranks
# last, since logic must hang on the port's buffer.
set by_value {}
foreach key [array names netlist::driver db,*] {
    set name [string range $key 3 end]
    set support [netlist::net_support db $name]
    if {$support == 0 || ![dict exists $nets $name]} continue
    set value [netlist::net_value db $name]
    if {![netlist::informative $value]} continue
    set value [value_key $value $support]
    set inst [lindex $netlist::driver(db,$name) 0]
    if {$inst eq ""} {
        set rank 2
    } elseif {[regexp {^(BUF|HB|CKBUF)} $netlist::cell(db,$inst)]} {
        set rank 1
    } else {
        set rank 0
    }
    if {![dict exists $by_value $value] || $rank < [lindex [dict get $by_value $value] 1]} {
        dict set by_value $value [list $name $rank]
    }
}
puts "eco_revb: [dict size $by_value] nets of the database valued ([elapsed] s)"

# ---------------------------------------------------------------- end points to patch
set list_file [open $::env(ECO_LIST)]
set new_ends {}
set changed_ends {}
foreach line [split [read $list_file] \n] {
    if {[llength $line] != 2} continue
    lassign $line kind end
    lappend ${kind}_ends $end
}
close $list_file
puts "eco_revb: [llength $new_ends] new and [llength $changed_ends] changed end points"

# ---------------------------------------------------------------- new flops
# Each new register becomes the flow's scan flop (SDFH, QN only) of its
# drive and threshold voltage, under its name in the RTL.
set new_cells {}
set is_new {}
set new_flops {}
set count 0

proc new_net {} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_net_[incr ::count]"]
    $net setSigType SIGNAL
    return $net
}

proc new_inst {master name} {
    set master_object [[ord::get_db] findMaster $master]
    if {$master_object eq "NULL"} { error "eco_revb: no cell $master" }
    # Brackets in a name are escaped as in the cells that came from the
    # netlist of revision A, or the netlist and the parasitics written from
    # the database name the cell differently (a bit of a bus).
    set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
    set inst [odb::dbInst_create [ord::get_db_block] $master_object $escaped]
    lappend ::new_cells $inst
    dict set ::is_new $inst 1
    dict set ::insts $name $inst
    return $inst
}

foreach end $new_ends {
    set name [join [lrange [split $end /] 0 end-1] /]
    if {[dict exists $insts $name]} continue
    set master $netlist::cell(b,$name)
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        error "eco_revb: new register $name is a $master, which has no scan twin"
    }
    set flop [new_inst "SDFHx${drive}_ASAP7_75t_$flavour" $name]
    lappend new_flops $flop
    foreach {pin net} $netlist::pins(b,$name) {
        if {$pin eq "QN"} {
            set output [new_net]
            [$flop findITerm QN] connect $output
            set mapped(b,$net) $output
        }
    }
}

# ---------------------------------------------------------------- input ports
# Logic hangs on the output of a port's input buffer, never on the port's
# own net. A port that revision A did not read gets a buffer of its own.
proc port_input {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "eco_revb: no port $port in the database" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { return [$output getNet] }
            }
        }
    }
    set buffer [new_inst BUFx2_ASAP7_75t_R "eco_input_[incr ::count]"]
    set output [new_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    puts "eco_revb: input buffer [$buffer getName] added on port $port"
    return $output
}

# ---------------------------------------------------------------- cone copy
# A net of revision B maps to a net of the database: a register, macro or
# port output by name, a net of equal value and support (or of the opposite
# value, through an inverter), or else a copy of its driving gate.
# A net of the database stands for a net of revision B only if their values
# agree over a second set of vectors too (or are opposite, for an inverter).
# Where either cone holds a nearly constant net, random values can agree by
# chance (a rare case of a wide compare once paired two different nets), so
# the cones must also be written alike (cell kinds, pins and the names that
# they reach), and an inverted match is not taken. A match that this refutes
# is counted, and the gate is copied.
proc confirmed {db_net b_net inverted} {
    set db_value [netlist::second_value db $db_net]
    set b_value [netlist::second_value b $b_net]
    if {$inverted} { set b_value [expr {~$b_value & $netlist::mask}] }
    set agree [expr {$db_value == $b_value}]
    if {$agree && ([netlist::rare_cone db $db_net] || [netlist::rare_cone b $b_net])} {
        set agree [expr {!$inverted && [netlist::structure db $db_net] eq [netlist::structure b $b_net]}]
    }
    if {!$agree} {
        incr ::refuted
    }
    return $agree
}

proc map_net {b_net} {
    global mapped nets insts by_value
    if {[info exists mapped(b,$b_net)]} { return $mapped(b,$b_net) }
    if {![info exists netlist::driver(b,$b_net)]} { error "eco_revb: $b_net of revision B has no driver" }
    lassign $netlist::driver(b,$b_net) inst pin

    if {$inst eq ""} {
        return [set mapped(b,$b_net) [port_input $pin]]
    }
    if {![netlist::combinational $netlist::cell(b,$inst)]} {
        if {![dict exists $insts $inst]} { error "eco_revb: no cell $inst in the database" }
        set iterm [[dict get $insts $inst] findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            set net [new_net]
            $iterm connect $net
        }
        return [set mapped(b,$b_net) [$iterm getNet]]
    }

    set support [netlist::net_support b $b_net]
    set value [netlist::net_value b $b_net]
    if {$support != 0 && [netlist::informative $value]} {
        set key [value_key $value $support]
        if {[dict exists $by_value $key] && [confirmed [lindex [dict get $by_value $key] 0] $b_net 0]} {
            incr ::reused
            return [set mapped(b,$b_net) [dict get $nets [lindex [dict get $by_value $key] 0]]]
        }
        set key [value_key [expr {~$value & $netlist::mask}] $support]
        if {[dict exists $by_value $key] && [confirmed [lindex [dict get $by_value $key] 0] $b_net 1]} {
            set source [dict get $nets [lindex [dict get $by_value $key] 0]]
            set inverter [new_inst INVx1_ASAP7_75t_R "eco_cell_[incr ::count]"]
            set net [new_net]
            [$inverter findITerm A] connect $source
            [$inverter findITerm Y] connect $net
            incr ::inverted
            return [set mapped(b,$b_net) $net]
        }
    }

    set gate [new_inst $netlist::cell(b,$inst) "eco_cell_[incr ::count]"]
    foreach {gate_pin net} $netlist::pins(b,$inst) {
        if {[netlist::is_output $netlist::cell(b,$inst) $gate_pin]} {
            set output [new_net]
            [$gate findITerm $gate_pin] connect $output
            set mapped(b,$net) $output
        }
    }
    foreach {gate_pin net} $netlist::pins(b,$inst) {
        if {![netlist::is_output $netlist::cell(b,$inst) $gate_pin]} {
            [$gate findITerm $gate_pin] connect [map_net $net]
        }
    }
    incr ::copied
    return $mapped(b,$b_net)
}

set reused 0
set refuted 0
set inverted 0
set copied 0
set old_nets {}
set touched_nets {}
foreach end [concat $new_ends $changed_ends] {
    set parts [split $end /]
    set pin [lindex $parts end]
    if {[netlist::clock_pin $pin]} continue
    if {[llength $parts] == 1} { error "eco_revb: output port $end changed, which this stage does not patch" }
    set name [join [lrange $parts 0 end-1] /]
    set b_net [lindex $netlist::pins(b,$name) [expr {[lsearch -exact $netlist::pins(b,$name) $pin] + 1}]]
    set target [[dict get $insts $name] findITerm $pin]
    set net [map_net $b_net]
    set old [$target getNet]
    if {$old eq $net} continue
    if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        $target disconnect
    }
    $target connect $net
    lappend touched_nets [$net getName]
}
puts "eco_revb: cones copied with $copied gates, $inverted inverters, $reused nets of revision A reused, $refuted matches refuted ([elapsed] s)"

# ---------------------------------------------------------------- dead logic
# Gates whose outputs no longer reach anything go, back through their
# inputs. Registers, macros, clock gates and the clock tree stay.
set removed_cells {}
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loaded 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set loaded 1 }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loaded} continue
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        odb::dbNet_destroy $net
        continue
    }
    set other_outputs 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} { set other_outputs 1 }
            }
        }
    }
    if {$other_outputs} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed_cells [plain_name $driver]
    dict unset insts [plain_name $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        if {$input ni $old_nets} { lappend old_nets $input }
        lappend touched_nets $input
    }
}
puts "eco_revb: [llength $removed_cells] gates of revision A's cones removed ([elapsed] s)"

# ---------------------------------------------------------------- first places
# Each new cell starts at the median place of the cells and ports that it
# connects to, new cells included, over a few rounds. Nets of more than 24
# pins (scan enable, clocks, ties) count only for a cell that has no other.
# The mean let far inputs pull a gate off the flop that it drives: the
# copied gate before u_redecode.weak_count[0] sat 34 um from it (run eco-6).
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
    set sorted [lsort -integer $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} { return [lindex $sorted $middle] }
    expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2}
}

proc median_place {inst estimate pin_limit} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set others [$net getITerms]
        if {[llength $others] > $pin_limit} continue
        foreach other $others {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $estimate $other_inst]} {
                set place [dict get $estimate $other_inst]
                if {$place eq ""} continue
            } else {
                set place [center $other_inst]
            }
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} { return "" }
    list [median $xs] [median $ys]
}

set estimate {}
foreach inst $new_cells { dict set estimate $inst {} }
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        set place [median_place $inst $estimate 24]
        if {$place eq "" && $round >= 20} { set place [median_place $inst $estimate 1000000] }
        if {$place ne ""} { dict set estimate $inst $place }
    }
}
foreach inst $new_cells {
    set place [dict get $estimate $inst]
    if {$place eq ""} { error "eco_revb: [plain_name $inst] connects to nothing placed" }
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- clock and scan enable of new flops
# A new flop takes the clock leaf of a near flop of revision A below the
# same clock gate (or below the clock port), in the same polarity, and the
# scan enable of the nearest scan flop. Of the leaves of the 40 nearest
# flops, each new flop that a leaf already took and a full cluster (16
# sinks) count as 15 um more distance, and each ps of the leaf's clock
# arrival as 2 um, so that the new loads spread over the leaves and stay
# off the latest ones, which set the skew.
proc is_repeater_master {master} {
    regexp {^(BUF|INV|CKINV|HB|CKBUF)} [$master getName]
}

proc leaf_sinks {root} {
    set sinks {}
    set queue [list [list $root 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_repeater_master $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV* [$master getName]]}]]
                    }
                }
            } elseif {!$inverted && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [$master getName]]
                      && ![dict exists $::is_new $inst]} {
                lappend sinks $inst
            }
        }
    }
    return $sinks
}

proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc nearest {inst candidates} {
    set best ""
    foreach other $candidates {
        if {$other eq $inst} continue
        set gap [distance $inst $other]
        if {$best eq "" || $gap < $best_gap} {
            set best $other
            set best_gap $gap
        }
    }
    return $best
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new $inst]} { lappend scan_flops $inst }
}

set step   [ord::microns_to_dbu 15]
set per_ps [ord::microns_to_dbu 2]
set leaf_added {}

# Rising clock arrival at a flop's clock pin at the slow corner, in ps.
proc clock_arrival {inst} {
    set pin ""
    foreach candidate [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[string match */CLK [get_full_name $candidate]]} { set pin $candidate }
    }
    with_output_to_variable text { report_arrival -scene [lindex $::env(CORNERS) 0] -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "eco_revb: no clock arrival at [plain_name $inst]/CLK"
    }
    expr {($early + $late) / 2.0}
}
foreach flop $new_flops {
    set name [plain_name $flop]
    set clock_net [lindex $netlist::pins(b,$name) [expr {[lsearch -exact $netlist::pins(b,$name) CLK] + 1}]]
    lassign $netlist::driver(b,$clock_net) gate pin
    if {$gate eq ""} {
        set roots [list [[$block findBTerm $pin] getNet]]
    } else {
        set gate_inst [dict get $insts $gate]
        set roots [list [[$gate_inst findITerm $pin] getNet]]

        # The clock tree stage copied group gates whose flops spread, and
        # each copy drives a part of the same group.
        for {set copy 1} {[set clone [$block findInst "[$gate_inst getName]_copy$copy"]] ne "NULL"} {incr copy} {
            lappend roots [[$clone findITerm $pin] getNet]
        }
    }
    set candidates {}
    foreach root $roots {
        set candidates [concat $candidates [leaf_sinks $root]]
    }
    set sink ""
    set near [lrange [lsort -integer -index 0 [lmap other $candidates { list [distance $flop $other] $other }]] 0 39]
    set seen_leaves {}
    foreach entry $near {
        lassign $entry gap other
        set leaf [[$other findITerm CLK] getNet]
        if {[dict exists $seen_leaves $leaf]} continue
        dict set seen_leaves $leaf 1
        set load [llength [$leaf getITerms]]
        set cost [expr {$gap + $step * ([dict exists $leaf_added $leaf] ? [dict get $leaf_added $leaf] : 0)
                        + ($load > 16 ? $step : 0) + $per_ps * [clock_arrival $other]}]
        if {$sink eq "" || $cost < $best_cost} {
            set sink $other
            set best_cost $cost
        }
    }
    if {$sink eq ""} { error "eco_revb: no flop below the clock of $name" }
    set leaf [[$sink findITerm CLK] getNet]
    dict incr leaf_added $leaf
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [[[nearest $flop $scan_flops] findITerm SE] getNet]
    puts "eco_revb: new flop $name on clock leaf [plain_name [[$sink findITerm CLK] getNet]] beside [plain_name $sink]"
}

# ---------------------------------------------------------------- scan chains
# The chains are traced from scan_in[k] through the SI pins, past the
# repeaters that repair put on them. A new flop goes into one of the
# shortest chains, so that they stay balanced within one flop, behind the
# nearest flop of that chain whose successor is a flop of the same clock
# domain. A synchronizer's first stage keeps its second stage behind it.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return clk }
        if {[string match "u_clkrst.u_axi_clock_gate.*" [plain_name $driver]]} { return clk_axi }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
        }
        if {$input eq ""} { return clk }
        set net [$input getNet]
    }
    return clk
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { return 0 }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# The next chain element behind a net: {SI or D iterm} or "".
proc next_stage {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] && [dict size $seen] < 64} {
        set queue [lassign $queue current]
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
                return $iterm
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                set out [output_net [$iterm getInst]]
                if {$out ne "NULL" && ![dict exists $seen [$out getName]]} { lappend queue $out }
            }
        }
    }
    return ""
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {1} {
        set next [next_stage $net]
        if {$next eq ""} break
        set inst [$next getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend members $inst }
        set net [output_net $inst]
        if {$net eq "NULL"} break
    }
    lappend chains $members
}
puts "eco_revb: chains of [join [lmap members $chains { llength $members }] /] flops before"

# A lockup latch, open while its launching clock is low, holds the bit
# where the chain passes to another clock tree.
proc lockup_latch {launch net} {
    set latch [new_inst DLLx1_ASAP7_75t_R "scan_lockup_eco_[incr ::count]"]
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm D] connect $net
    set output [new_net]
    [$latch findITerm Q] connect $output
    lassign [center $launch] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $output
}

# Flops of clk_axi go first, since fewer places in the chains suit them.
# A place between two flops of another domain costs two lockup latches,
# counted as 200 um of wire.
set ordered [lsort -command {apply {{a b} { string compare [plain_name $a] [plain_name $b] }}} $new_flops]
set ordered [concat [lmap flop $ordered { expr {[clock_domain $flop] eq "clk_axi" ? $flop : [continue]} }] \
                    [lmap flop $ordered { expr {[clock_domain $flop] ne "clk_axi" ? $flop : [continue]} }]]
foreach flop $ordered {
    set lengths [lmap members $chains { llength $members }]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set domain [clock_domain $flop]
    set best ""
    for {set chain 0} {$chain < 8} {incr chain} {
        if {[lindex $lengths $chain] != $shortest} continue
        set members [lindex $chains $chain]
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            set before [lindex $members $index]
            set after  [lindex $members [expr {$index + 1}]]
            if {[string match "u_clkrst.u_*_reset_sync.first_stage*" [plain_name $before]]} continue
            set successor [next_stage [[$before findITerm QN] getNet]]
            if {$successor eq "" || [$successor getInst] ne $after} continue
            set pair_domain [clock_domain $before]
            if {[clock_domain $after] ne $pair_domain} continue
            set cost [expr {[distance $flop $before] + ($pair_domain eq $domain ? 0 : 200000)}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $chain $index $successor [expr {$pair_domain ne $domain}]]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} { error "eco_revb: no place in a chain for [plain_name $flop]" }
    lassign $best chain index successor latches
    set before [lindex $chains $chain $index]
    set chain_net [$successor getNet]
    set output [[$flop findITerm QN] getNet]
    $successor disconnect
    if {$latches} {
        set chain_net [lockup_latch $before $chain_net]
        set output [lockup_latch $flop $output]
    }
    [$flop findITerm SI] connect $chain_net
    $successor connect $output
    lappend touched_nets [$chain_net getName] [$output getName]
    lset chains $chain [linsert [lindex $chains $chain] [expr {$index + 1}] $flop]
    puts "eco_revb: new flop [plain_name $flop] in chain $chain behind [plain_name $before][expr {$latches ? " with lockup latches" : ""}]"
}
puts "eco_revb: chains of [join [lmap members $chains { llength $members }] /] flops after"

# ---------------------------------------------------------------- clock network
# Every buffer, inverter and gate between a clock port and a clock pin, the
# SRAMs' clock pins included, is part of the frozen tree. They are collected by walking back from the
# clock pins, kept out of repair and locked in every legalization, since
# one leaf buffer moved by a site fails the frozen tree.
set clock_cells {}
set queue {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"
                             || ([[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk")}]
        if {[$iterm isInputSignal] && $clock_pin && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}
set visited {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
        dict set clock_cells $driver 1
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"
                && [[$input getMTerm] getName] in {A CLK}} {
                lappend queue [$input getNet]
            }
        }
    }
}
puts "eco_revb: [dict size $clock_cells] cells of the clock network held"

# ---------------------------------------------------------------- legal places
# Every cell of revision A is locked while the new ones are legalized, so
# only new cells move.
proc legalize {} {
    # Repair can shift a cell of the clock network; it goes back to its
    # place, and the cells around it make room.
    dict for {inst flag} $::clock_cells {
        set name [plain_name $inst]
        if {[dict exists $::start_places $name] && [dict get $::start_places $name] ne [$inst getLocation]} {
            $inst setLocation {*}[dict get $::start_places $name]
            puts "eco_revb: [plain_name $inst] set back to its place in revision A"
        }
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"
            && (![dict exists $::is_new $inst] || [dict exists $::clock_cells $inst])} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

legalize
check_placement

set moved {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}
puts "eco_revb: [llength $new_cells] cells added, [llength $removed_cells] removed, [llength $moved] of revision A's cells moved ([elapsed] s)"

# ---------------------------------------------------------------- repair before routing
# Sizes and buffers on placement estimates, while the new cells can still
# find their places, then legal places again. Hold is repaired to the 20 ps
# margin of revision A's flow: with 5 ps, a new scan connection passed here
# at 7.5 ps and missed by 1.5 ps at sign-off, whose extraction and derate
# differ. Slew and load keep a 10% margin for the same reason: a net that
# new loads joined passed here and came out 0.6 ps over the slew limit at
# sign-off (run eco-4). No cell is sized down or given another threshold
# voltage. On placement estimates, before the new cells are routed, revision
# A's gates in the opened cones show slack that the routed layout does not
# have, and repair gave it away: the read select and data gates before
# u_redecode.weak_count and flag_bit went from x2 to x1 and from SLVT to LVT,
# and the data bit came 142 ps later than in revision A (run eco-6).
proc repair_step {args} {
    global block new_cells is_new resized
    set masters {}
    foreach inst [$block getInsts] { dict set masters $inst [[$inst getMaster] getName] }
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -hold -setup_margin 5 -hold_margin 20 -skip_size_down -skip_vt_swap {*}$args
    set changed_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters $inst]} {
            lappend new_cells $inst
            dict set is_new $inst 1
            lappend changed_cells $inst
        } elseif {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
            dict set is_new $inst 1
            lappend changed_cells $inst
            if {[plain_name $inst] ni $resized} { lappend resized [plain_name $inst] }
        }
    }
    legalize
    check_placement
    return $changed_cells
}

# Repair may touch only the new cells and the gates in the fan-in of the
# patched and new registers, back to the registers before them. Everything
# else of revision A, the clock tree included, is held as it is.
proc cone_gates {iterms} {
    set allowed {}
    set queue [lmap iterm $iterms { expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]} }]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
            dict set allowed $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
            }
        }
    }
    return $allowed
}

set end_iterms {}
foreach end [concat $new_ends $changed_ends] {
    set parts [split $end /]
    if {[netlist::clock_pin [lindex $parts end]]} continue
    set inst [dict get $insts [join [lrange $parts 0 end-1] /]]
    lappend end_iterms [$inst findITerm [lindex $parts end]]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend end_iterms [$inst findITerm SI] }
}
foreach flop $new_flops {
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend end_iterms $iterm }
    }
}
set allowed [cone_gates $end_iterms]
set held {}
foreach inst [$block getInsts] {
    if {([dict exists $clock_cells $inst] || (![dict exists $allowed $inst] && ![dict exists $is_new $inst]))
        && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
puts "eco_revb: [dict size $allowed] gates of revision A open to repair, [llength $held] cells held ([elapsed] s)"

set resized {}
estimate_parasitics -placement
set changed_cells [repair_step]
puts "eco_revb: [llength $changed_cells] cells added or sized before routing ([elapsed] s)"

# ---------------------------------------------------------------- routing
# Nets whose pins changed, and the nets of the given cells, lose their
# wires and are routed again, all but the clock leaves.
proc route_changes {names cells} {
    set block [ord::get_db_block]
    set rerouted {}
    foreach inst $cells {
        # Repair may have taken out a cell that an earlier step added.
        if {[catch {$inst getITerms} iterms]} continue
        foreach iterm $iterms {
            if {[$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
        }
    }
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend rerouted $name
        # A clock leaf keeps its wires, and the router only joins the new
        # clock pins to them; routed anew as a plain net, a leaf came out
        # 10 ps later.
        if {[$net getSigType] eq "CLOCK"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set report $::env(REPORTS_DIR)/eco_revb_drc.rpt
    detailed_route -output_drc $report -droute_end_iter 40 -verbose 1
    set file [open $report]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type} $text]
    if {$violations == 0 && [string trim $text] ne ""} {
        error "eco_revb: cannot read the router's violation report $report"
    }
    puts "eco_revb: router DRC violations $violations"
    if {$violations} { error "eco_revb: $violations routing violations left, see $report" }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    return $rerouted
}

set rerouted [route_changes $touched_nets $new_cells]
puts "eco_revb: [llength $rerouted] nets routed again ([elapsed] s)"

extract
timing_summary "revision B routed"

# ---------------------------------------------------------------- timing repair
# Repair may size cells and add buffers. Sized cells of revision A may
# move where they grew; every other cell of revision A stays locked. The
# first round runs on the extracted layout in any case, since slew on the
# routed nets came out above the limit where placement estimates had passed
# it (run eco-5).
proc failing {} {
    set worst {}
    foreach corner $::env(CORNERS) {
        lappend worst [worst_slack max $corner] [worst_slack min $corner]
    }
    expr {[tcl::mathfunc::min {*}$worst] < 0}
}

for {set round 1} {$round <= 2 && ($round == 1 || [failing])} {incr round} {
    remove_fillers
    global_route -start_incremental
    set changed_cells [repair_step]
    set rerouted [lsort -unique [concat $rerouted [route_changes {} $changed_cells]]]
    extract
    timing_summary "after repair round $round ([llength $changed_cells] cells added or sized)"
}

foreach inst $held {
    $inst setDoNotTouch 0
}

# ---------------------------------------------------------------- figures
set added 0
set moved {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [plain_name $inst]
    if {![dict exists $start_places $name]} {
        incr added
    } elseif {[dict get $start_places $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}
puts "eco_revb: cells added $added, removed [llength $removed_cells], resized [llength $resized], moved [llength $moved], nets routed again [llength $rerouted]"
if {[llength $moved]} { puts "eco_revb: moved [lsort $moved]" }
if {[llength $moved] > 300} { error "eco_revb: [llength $moved] cells of revision A moved, more than 300" }

# ---------------------------------------------------------------- results
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco_revb: written ([elapsed] s)"
