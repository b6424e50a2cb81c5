# ============================================================================
# cts_post.tcl : SRAM clocks, unit balance and repair after the tree
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc plain_name {object} { string map {\\ {}} [$object getName] }

# Rising-edge arrival at a pin in one corner, midway between early and late.
proc rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "cts_post: no rising clock arrival at [get_full_name $pin] in $corner"
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# The timer's pin of a database pin.
proc sta_pin {iterm} {
    set suffix "/[[$iterm getMTerm] getName]"
    foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
        if {[string match "*$suffix" [get_full_name $pin]]} { return $pin }
    }
    error "cts_post: no timing pin for [[$iterm getInst] getName]$suffix"
}

set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- far leaf buffers
# The tree builder can hang a cluster of leaf buffers on a buffer 80 um away
# while a buffer of the same level under the same parent stands beside them.
# Their long input wire made the CNU's latest registers 30 ps later than the
# rest of its tree, and that skew left no room for the SRAM clock leads. Such
# a leaf buffer moves to the nearest buffer of its level when that is at
# least 30 um nearer than its own.
set leaf_gain_um 30.0

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc tree_buffer {inst} { string match clkbuf_* [$inst getName] }

proc buffer_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$direction eq "input" && [$iterm isInputSignal]} { return $iterm }
        if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set moved_leaves 0
foreach parent [$block getInsts] {
    if {![tree_buffer $parent]} continue
    set parent_net [[buffer_pin $parent input] getNet]
    set siblings {}
    foreach iterm [$parent_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [tree_buffer $inst] && $inst ne $parent} {
            lappend siblings $inst
        }
    }
    if {![llength $siblings]} continue

    foreach iterm [[[buffer_pin $parent output] getNet] getITerms] {
        if {![$iterm isInputSignal] || ![tree_buffer [$iterm getInst]]} continue
        set leaf [$iterm getInst]
        set own [distance $parent $leaf]
        set nearest NULL
        set nearest_distance $own
        foreach sibling $siblings {
            set sibling_distance [distance $sibling $leaf]
            if {$sibling_distance < $nearest_distance} {
                set nearest $sibling
                set nearest_distance $sibling_distance
            }
        }
        if {$nearest ne "NULL" && $own - $nearest_distance >= $leaf_gain_um} {
            $iterm disconnect
            $iterm connect [[buffer_pin $nearest output] getNet]
            incr moved_leaves
        }
    }
}
puts "cts_post: $moved_leaves leaf buffers moved to a nearer buffer of their level"

# ---------------------------------------------------------------- leaves of the root
# The builder can place a leaf buffer of the root's tap farther from the tap
# than the one gate that it drives (the CNU gate's stood 36 um from it, past
# the tap's far side). Such a leaf moves beside its gate, which shortens both
# its wires.
set tap [$block findInst clock_root_tap]
set moved_leaves 0
foreach iterm [[[buffer_pin $tap output] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![tree_buffer [$iterm getInst]]} continue
    set leaf [$iterm getInst]
    set loads {}
    foreach load [[[buffer_pin $leaf output] getNet] getITerms] {
        if {[$load isInputSignal]} { lappend loads [$load getInst] }
    }
    if {[llength $loads] != 1} continue
    set gate [lindex $loads 0]
    if {[distance $tap $gate] < [distance $tap $leaf]} {
        $leaf setLocation {*}[$gate getLocation]
        incr moved_leaves
    }
}
detailed_placement
puts "cts_post: $moved_leaves leaf buffers of the root moved beside their gates"

estimate_parasitics -placement

# ---------------------------------------------------------------- SRAM clock pins
# Each SRAM is clocked 40 to 60 ps at the slow corner before the
# mean of its I/O registers, which holds its inputs at the fast corner and
# lends the read path that time. A buffer beside the clock pin takes the
# SRAM's 25 fF off the tree net, whose other sinks keep their arrival.
set sram_lead_min 40.0
set sram_lead_max 60.0

# The SRAM pins are the earliest sinks, and the skew over all sinks must stay
# within 80 ps, so the aim is the low half of the window. A tap is accepted
# inside a narrower window, since the taps that follow move each branch's
# registers by a few picoseconds.
set sram_lead  44.0
set accept_min 42.0
set accept_max 50.0
set ::sram_buffer [$db findMaster BUFx8_ASAP7_75t_SL]
set sram_far_um 60.0

# The taps placed here are a first choice only. The routed clock wires climb
# to M6, which the placement estimate leaves out, so the estimate is lowered
# by a rough 2.5 ps and 3 ps for each delay buffer. The SRAM clock trim stage
# measures every lead on the extracted routed layout and trims the buffers.
set ::route_loss_base   2.5
set ::route_loss_buffer 3.0

proc routed_lead {lead chain_length} {
    expr {$lead - $::route_loss_base - $::route_loss_buffer * $chain_length}
}

# Sizes and thresholds of the SRAM's buffer and its delay buffers trim the
# lead more finely than a whole delay buffer.
set ::trim_buffers {}
foreach flavour {R L SL} {
    foreach size {4f 6f 8 12f 16f 24} {
        lappend ::trim_buffers [$db findMaster BUFx${size}_ASAP7_75t_$flavour]
    }
}

# The clock nets below a root, each with its driver and polarity, following
# buffers and inverters of the tree.
proc tree_nets {root_name} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [list [$block findNet $root_name] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        lappend found [list $net $inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} continue
            if {[string match sram_clock_* [[$iterm getInst] getName]]} continue
            set output [lindex [lmap pin [[$iterm getInst] getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
            set next [$output getNet]
            if {$next eq "NULL"} continue
            lappend queue [list $next [expr {$inverted ^ [string match INV* [$master getName]] ^ [string match CKINV* [$master getName]]}]]
        }
    }
    return $found
}

# Lead of an SRAM clock pin over the mean of its I/O registers, both taken
# afresh, since a tap on a tree net also moves that net's registers.
proc lead_now {clock_pins sram_pin {corner slow}} {
    estimate_parasitics -placement
    expr {[mean [lmap pin $clock_pins { rise_arrival $pin $corner }]] - [rise_arrival $sram_pin $corner]}
}

# A delay buffer goes in front of the chain that feeds an SRAM clock pin: it
# takes the tap net, and the chain's first input moves onto its output.
proc add_delay {name tap_name first_input x y} {
    set block [ord::get_db_block]
    set delay [odb::dbInst_create $block $::sram_buffer $name]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    $first_input disconnect
    [$delay findITerm A] connect [$block findNet $tap_name]
    [$delay findITerm Y] connect $net
    $first_input connect $net
    return $delay
}

# The reverse: the input that the front delay drives goes back to the tap.
proc remove_delay {delay} {
    set tap [[$delay findITerm A] getNet]
    set net [[$delay findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $tap
        }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
}

# A copy of the clock gate that drives a branch root, with the same enable
# and test enable. Its clock comes from the input of the trunk buffer that
# feeds the gate, one level earlier than the gate itself. Returns its
# output net.
proc copy_gate {root_name count x y} {
    set block [ord::get_db_block]
    set gate [[driver_pin [$block findNet $root_name]] getInst]
    set clock_net [[$gate findITerm CLK] getNet]
    set trunk [[driver_pin $clock_net] getInst]
    if {[regexp {^(BUF|HB)} [[$trunk getMaster] getName]]} {
        set clock_net [[$trunk findITerm A] getNet]
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "sram_clock_gate_$count"]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect $clock_net
    set output [odb::dbNet_create $block "sram_clock_gate_${count}_clk"]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    return [$output getName]
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The size of the SRAM's buffer, then of each delay buffer in turn while the
# lead is still outside 43 to 48 ps, is set to the one whose expected lead
# lies nearest the aim, preferring leads inside that band. The sizes of one
# buffer leave gaps of up to 8 ps in the lead, so one buffer alone can miss
# the band.
proc trim_buffers {buffers clock_pins sram_pin chain_length aim} {
    foreach buffer $buffers {
        set best ""
        foreach master $::trim_buffers {
            $buffer swapMaster $master
            set lead [routed_lead [lead_now $clock_pins $sram_pin] $chain_length]
            set cost [expr {abs($lead - $aim) + ($lead < 43.0 || $lead > 48.0 ? 100.0 : 0.0)}]
            if {$best eq "" || $cost < [lindex $best 2]} {
                set best [list $master $lead $cost]
            }
        }
        $buffer swapMaster [lindex $best 0]
        if {[lindex $best 2] < 100.0} break
    }
    return [routed_lead [lead_now $clock_pins $sram_pin] $chain_length]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set sram_rows {}
set index 0
set far_taps 0
dict for {sram_name root_name} $::sram_clock_nets {
    set sram [$block findInst $sram_name]
    set sram_sta [get_cells [$sram getName]]

    # I/O registers: those feeding the SRAM's inputs and those taking its read data.
    set inputs  [get_pins -of_objects $sram_sta -filter "direction == input"]
    set outputs [get_pins -of_objects $sram_sta -filter "direction == output"]
    set clock_pins {}
    foreach pin [get_fanin -to $inputs -startpoints_only -trace_arcs all] {
        if {[sta::is_clock $pin]} { lappend clock_pins $pin }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        set cell [$pin instance]
        foreach clock_pin [get_pins -of_objects $cell] {
            if {[string match */CLK [get_full_name $clock_pin]]} { lappend clock_pins $clock_pin }
        }
    }
    set clock_pins [lsort -unique $clock_pins]
    if {![llength $clock_pins]} {
        error "cts_post: no I/O registers found for $sram_name"
    }
    set io_arrival [mean [lmap pin $clock_pins { rise_arrival $pin slow }]]
    set target [expr {$io_arrival - $sram_lead}]

    # The buffer stands at the clock pin and the SRAM pin joins it now, so
    # that every trial below sees the same load.
    set clock_iterm [$sram findITerm clk]
    lassign [$clock_iterm getAvgXY] ok x y
    set buffer [odb::dbInst_create $block $::sram_buffer "sram_clock_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block "sram_clock_$index"]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $clock_iterm connect $sram_net
    set buffer_input [$buffer findITerm A]

    # Candidates are the tree nets of the right polarity whose driver lies
    # within 100 um and arrives up to 150 ps before the target (or 5 ps after
    # it), and the root of the branch. They are tried in the order of a rough
    # guess (15 ps for the buffer and 0.3 ps a micron of new wire).
    set candidates {}
    set nearby {}
    foreach entry [tree_nets $root_name] {
        lassign $entry net inverted
        if {$inverted} continue
        set driver [driver_pin $net]
        if {$driver eq "NULL"} continue
        lassign [center [$driver getInst]] driver_x driver_y
        set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        if {$distance > 100.0 && $net ne [$block findNet $root_name]} continue
        set driver_arrival [rise_arrival [sta_pin $driver] slow]
        set early [expr {$target - $driver_arrival}]
        lappend nearby [format "%s at %.0f um arrives %.1f ps" [$net getName] $distance $driver_arrival]
        if {$net ne [$block findNet $root_name] && ($early < -5.0 || $early > 150.0)} continue
        set guess [expr {$driver_arrival + 15.0 + 0.3 * $distance}]
        lappend candidates [list [expr {abs($guess - $target)}] [$net getName]]
    }
    set candidates [lsort -real -index 0 $candidates]

    set sram_pin [lindex [lmap pin [get_pins -of_objects $sram_sta] { expr {[string match */clk [get_full_name $pin]] ? $pin : [continue]} }] 0]

    # The first candidate in the window is kept. Failing that, the one with
    # the smallest lead over the window's floor is kept, and buffers are put
    # in series ahead of the SRAM's own until the lead falls inside. With no
    # lead as large as the floor, the largest is kept and the row says so.
    set best ""
    set largest ""
    foreach candidate [lrange $candidates 0 11] {
        lassign $candidate gap net_name
        $buffer_input connect [$block findNet $net_name]
        set lead [routed_lead [lead_now $clock_pins $sram_pin] 0]
        $buffer_input disconnect
        if {$lead >= $accept_min && $lead <= $accept_max} {
            set best [list $net_name $lead]
            break
        }
        if {$lead > $accept_max && ($best eq "" || $lead < [lindex $best 1])} {
            set best [list $net_name $lead]
        }
        if {$largest eq "" || $lead > [lindex $largest 1]} {
            set largest [list $net_name $lead]
        }
    }
    if {$best eq ""} {
        set best $largest
    }
    if {$best eq ""} {
        puts [join [lrange $nearby 0 19] "\n"]
        error "cts_post: no tree net near $sram_name"
    }
    lassign $best net_name lead
    $buffer_input connect [$block findNet $net_name]

    # Delay buffers in front of the SRAM's buffer stand beside the tap's
    # driver when that is far away, so that the tree net carries a short
    # stub and the first delay buffer drives the wire to the SRAM. At the
    # SRAM they hung up to 110 um of wire on the codeword buffer's gate.
    set chain_x $x
    set chain_y $y
    lassign [center [[driver_pin [$block findNet $net_name]] getInst]] driver_x driver_y
    if {$lead > $accept_max
        && [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]] > $sram_far_um} {
        set chain_x $driver_x
        set chain_y $driver_y
        incr far_taps
    }

    set chain {}
    while {$lead > $accept_max && [llength $chain] < 4} {
        set delay [add_delay "sram_clock_buffer_${index}_[llength $chain]" $net_name $buffer_input $chain_x $chain_y]
        set chain [linsert $chain 0 $delay]
        set buffer_input [$delay findITerm A]
        set lead [routed_lead [lead_now $clock_pins $sram_pin] [llength $chain]]
    }
    lappend sram_rows [list [plain_name $sram] [$sram getName] $net_name $chain $clock_pins $sram_pin $index $x $y]
    incr index
}
global_connect
puts "cts_post: $far_taps SRAM delay chains beside a tap driver over $sram_far_um um away"

# Each tap moves the registers of its net a little, so the leads are read
# again once every SRAM hangs on the tree, and a delay buffer is taken out
# or put in where a lead has left the window.
set gate_copies {}
foreach row $sram_rows {
    lassign $row name db_name net_name chain clock_pins sram_pin index x y
    set lead [routed_lead [lead_now $clock_pins $sram_pin] [llength $chain]]
    while {$lead < $sram_lead_min && [llength $chain]} {
        remove_delay [lindex $chain 0]
        set chain [lrange $chain 1 end]
        set lead [routed_lead [lead_now $clock_pins $sram_pin] [llength $chain]]
    }
    set buffer [$block findInst "sram_clock_buffer_$index"]
    set lead [trim_buffers [concat [list $buffer] [lreverse $chain]] $clock_pins $sram_pin [llength $chain] $sram_lead]

    # A pin that stays late on the root of its branch moves to a copy of the
    # branch's clock gate, whose clock input is taken one level up the trunk,
    # and stays there only if the lead grows.
    if {$lead < $sram_lead_min && ![llength $chain] && $net_name eq [dict get $::sram_clock_nets $db_name]} {
        if {![dict exists $gate_copies $net_name]} {
            dict set gate_copies $net_name [copy_gate $net_name [dict size $gate_copies] $x $y]
        }
        set buffer_input [$buffer findITerm A]
        $buffer_input disconnect
        $buffer_input connect [$block findNet [dict get $gate_copies $net_name]]
        set copy_lead [routed_lead [lead_now $clock_pins $sram_pin] 0]
        if {$copy_lead > $lead} {
            set net_name [dict get $gate_copies $net_name]
            set lead $copy_lead
        } else {
            $buffer_input disconnect
            $buffer_input connect [$block findNet $net_name]
            set lead [routed_lead [lead_now $clock_pins $sram_pin] 0]
        }
    }
    while {$lead > $sram_lead_max && [llength $chain] < 4} {
        set first_input [[lindex [concat $chain [list $buffer]] 0] findITerm A]
        set delay [add_delay "sram_clock_buffer_${index}_[llength $chain]_late" $net_name $first_input $x $y]
        set chain [linsert $chain 0 $delay]
        set lead [routed_lead [lead_now $clock_pins $sram_pin] [llength $chain]]
    }
    set lead [trim_buffers [concat [list $buffer] [lreverse $chain]] $clock_pins $sram_pin [llength $chain] $sram_lead]
    set fast_lead [lead_now $clock_pins $sram_pin fast]
    set note [expr {$lead < $sram_lead_min || $lead > $sram_lead_max ? ", outside the window" : ""}]
    puts [format "cts_post: %-45s on %-24s %d buffers (%s), %3d I/O registers, lead %5.1f ps slow expected, %5.1f ps fast placed%s" \
        $name $net_name [expr {[llength $chain] + 1}] [[$buffer getMaster] getName] [llength $clock_pins] $lead $fast_lead $note]
}

# A gate copy that no SRAM kept is taken out again.
dict for {root copy_name} $gate_copies {
    set copy_net [$block findNet $copy_name]
    if {[llength [$copy_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$copy_net getITerms] 0] getInst]
        odb::dbNet_destroy $copy_net
    } else {
        puts "cts_post: clock gate of $root copied onto $copy_name"
    }
}
global_connect

# ---------------------------------------------------------------- spare flops
# The spare flops of clk get one branch, built by the tree builder from a
# buffer on the root's tree net nearest the core's centre. The unit balance
# below levels that buffer like a unit gate.
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
set nearest ""
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $core_x) + abs($y - $core_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $iterm $distance]
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
}
set tap [lindex $nearest 0]
set spare_root [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_SL] clock_spare_root]
$spare_root setLocation {*}[[$tap getInst] getLocation]
$spare_root setPlacementStatus PLACED
set spare_net [odb::dbNet_create $block clock_spare]
$spare_net setSigType CLOCK
[$spare_root findITerm A] connect [$tap getNet]
[$spare_root findITerm Y] connect $spare_net
foreach iterm $::spare_clock_pins { $iterm connect $spare_net }
global_connect

set spare_tree_args [string range $::env(CTS_ARGS) 0 [expr {[string first " -clk_nets" $::env(CTS_ARGS)] - 1}]]
clock_tree_synthesis {*}$spare_tree_args -clk_nets clock_spare
puts "cts_post: [llength $::spare_clock_pins] spare flops on a branch from [[$tap getNet] getName]"

# ---------------------------------------------------------------- unit balance
# The tree is built on the root and on each unit gate's net apart, so each
# unit comes out with its own delay below its gate. A chain of buffers in
# front of each early unit gate, and in front of each register on the root's
# own tree, brings the latest register behind it level with the latest
# register of the whole clock. The SRAM pins hang below the unit gates, so
# their leads stay as set above.
set ::balance_master [$db findMaster BUFx4f_ASAP7_75t_R]
set ::balance_trims {}
foreach flavour {R L SL} {
    foreach size {2 3 4f 5 6f} {
        lappend ::balance_trims [$db findMaster BUFx${size}_ASAP7_75t_$flavour]
    }
}
set ::balance_tolerance 2.0

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_cell {inst} {
    regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]
}

# A unit gate, or the spare flops' branch buffer, which is levelled like one.
proc unit_root {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq "clock_spare_root"}
}

# Register clock pins behind a net, through buffers and clock gates.
proc registers_behind {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[clock_cell $inst]} {
                if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
                set next [[output_iterm $inst] getNet]
                if {$next ne "NULL"} { lappend queue $next }
            } elseif {[[$inst getMaster] isSequential]} {
                lappend found [plain_name $inst]
            }
        }
    }
    return $found
}

# Sinks of the root's own tree: unit gates and registers.
proc root_sinks {root} {
    set sinks {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[clock_cell $inst] && ![unit_root $inst]} {
                lappend queue [[output_iterm $inst] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
        dict set arrivals [get_full_name [$pin instance]] [rise_arrival $pin slow]
    }
    return $arrivals
}

# Each sink of the root's own tree with the latest register behind it.
proc latest_behind_root {} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set found {}
    foreach sink [root_sinks [[$block findBTerm clk] getNet]] {
        set inst [$sink getInst]
        if {[unit_root $inst]} {
            set names [registers_behind [[output_iterm $inst] getNet]]
        } else {
            set names [list [plain_name $inst]]
        }
        set latest {}
        foreach name $names {
            if {[dict exists $arrivals $name]} { lappend latest [dict get $arrivals $name] }
        }
        if {![llength $latest]} {
            error "cts_post: no register behind [plain_name $inst] on the root's tree"
        }
        lappend found [list $sink [tcl::mathfunc::max {*}$latest] [llength $latest]]
    }
    return $found
}

# Every other unit is levelled to the latest, so a unit that stands well
# behind the rest sets the insertion delay of the whole clock. Such a gate
# skips the tree buffer that feeds it and takes its clock one level up, from
# that buffer's input net.
set leader_margin 15.0
set latest_behind [lsort -real -decreasing -index 1 [latest_behind_root]]
lassign [lindex $latest_behind 0] sink first_latest
set second_latest [lindex $latest_behind 1 1]
set leaf [[driver_pin [$sink getNet]] getInst]
if {$first_latest - $second_latest > $leader_margin && [unit_root [$sink getInst]] && [tree_buffer $leaf]} {
    set leaf_input [[buffer_pin $leaf input] getNet]
    $sink disconnect
    $sink connect $leaf_input
    if {[llength [[[buffer_pin $leaf output] getNet] getITerms]] == 1} {
        set leaf_net [[buffer_pin $leaf output] getNet]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
    set latest_behind [latest_behind_root]
    puts [format "cts_post: %s takes its clock from %s, %.1f ps behind the next unit before" \
        [plain_name [$sink getInst]] [$leaf_input getName] [expr {$first_latest - $second_latest}]]
}
set balance_target [tcl::mathfunc::max {*}[lmap entry $latest_behind { lindex $entry 1 }]]

# A chain of balance buffers in front of a root sink delays it by need ps.
proc balance_chain {sink need} {
    set block [ord::get_db_block]
    set inst [$sink getInst]
    set start [rise_arrival [sta_pin $sink] slow]
    set location [$inst getLocation]
    set chain {}
    set gained 0.0
    # The root registers' SLVT chains take up to 17 buffers.
    while {$gained < $need - $::balance_tolerance && [llength $chain] < 24} {
        set buffer [odb::dbInst_create $block $::balance_master "clock_balance_$::balance_count"]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "clock_balance_${::balance_count}_clk"]
        $net setSigType CLOCK
        set feed [$sink getNet]
        $sink disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $sink connect $net
        incr ::balance_count
        lappend chain $buffer
        estimate_parasitics -placement
        set gained [expr {[rise_arrival [sta_pin $sink] slow] - $start}]
    }
    # The sizes and threshold voltages of the last two buffers take the
    # chain to the target.
    set trim_order [list [lindex $chain end]]
    if {[llength $chain] > 1} {
        lappend trim_order [lindex $chain end-1] [lindex $chain end]
    }
    foreach buffer $trim_order {
        set best ""
        foreach master $::balance_trims {
            $buffer swapMaster $master
            estimate_parasitics -placement
            set gap [expr {abs([rise_arrival [sta_pin $sink] slow] - $start - $need)}]
            if {$best eq "" || $gap < [lindex $best 1]} { set best [list $master $gap] }
        }
        $buffer swapMaster [lindex $best 0]
    }

    # One buffer delays by 10 ps or more, so a sink that lacks less than that
    # would come out later than the target, which raises the insertion delay.
    # Such a sink keeps no buffer and stays a few picoseconds early.
    estimate_parasitics -placement
    set late [expr {[rise_arrival [sta_pin $sink] slow] - $start - $need}]
    if {[llength $chain] == 1 && $late > $::balance_tolerance} {
        set feed [[[lindex $chain 0] findITerm A] getNet]
        $sink disconnect
        $sink connect $feed
        foreach buffer $chain {
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        estimate_parasitics -placement
        return [list 0 $need]
    }
    foreach buffer $chain { set_dont_touch [get_cells [$buffer getName]] }
    return [list [llength $chain] [lindex $best 1]]
}

# The unit gates first: each unit's latest register comes level with the
# latest register of the clock.
set ::balance_count 0
foreach entry $latest_behind {
    lassign $entry sink latest registers
    set inst [$sink getInst]
    if {![unit_root $inst]} continue
    set need [expr {$balance_target - $latest}]
    if {$need <= $::balance_tolerance} continue
    lassign [balance_chain $sink $need] length gap
    puts [format "cts_post: %-40s %5d registers, latest %5.1f ps, %2d balance buffers, %5.1f ps to the target" \
        [plain_name $inst] $registers $latest $length $gap]
}

# Then the registers on the root's own tree (the clock phase register and
# the reset synchronizers): they come level with the mean arrival of the
# clock's registers, from which the port budgets count, not with the latest.
# The clock phase register takes the axi_phase input, whose hold check then
# gains the distance from the mean to the latest arrival; levelled to the
# latest register, it had 7 ps of hold at TT (release 1.1, run gate-5).
# Their chains are the longest, about 200 ps from the trunk near the pin, so
# they take SLVT buffers like the trunk. An RVT chain of ten gains far less
# at FF than the tree does, and left the clock phase register 38 ps before
# the mean there.
set ::balance_master [$db findMaster BUFx4f_ASAP7_75t_SL]
estimate_parasitics -placement
set register_mean [mean [dict values [register_arrivals]]]
foreach entry $latest_behind {
    lassign $entry sink latest registers
    set inst [$sink getInst]
    if {[unit_root $inst]} continue
    set need [expr {$register_mean - $latest}]
    if {$need <= $::balance_tolerance} continue
    lassign [balance_chain $sink $need] length gap
    puts [format "cts_post: %-40s %5d registers, latest %5.1f ps, %2d balance buffers, %5.1f ps to the mean %.1f ps" \
        [plain_name $inst] $registers $latest $length $gap $register_mean]
}
estimate_parasitics -placement
set balance_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clock_balance_*]]
set latest_register [tcl::mathfunc::max {*}[dict values [register_arrivals]]]
puts [format "cts_post: %d balance buffers, target %.1f ps, latest register %.1f ps at the slow corner" \
    $balance_buffers $balance_target $latest_register]

# Repair would otherwise resize or remove these buffers, which it takes for
# ordinary ones.
foreach inst [$block getInsts] {
    if {[string match sram_clock_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# The spare flops join the protected spare cells once their leaves exist.
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# ---------------------------------------------------------------- constraints on the built tree
# Port budgets count from the mean clock arrival at the registers, which the
# constraints find once the tree is marked as built.
set ::clock_tree_built 1
source $::env(GCDEC_SDC)
estimate_parasitics -placement

# ---------------------------------------------------------------- repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
