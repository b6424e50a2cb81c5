# ============================================================================
# eco_a1.tcl : revision A1 patch mapped onto spare cells
# ============================================================================

source $::env(GCDEC_ROOT)/eco_a1/metal_patch.tcl
set eco_dir $::env(ECO_DIR)

proc plain_name {object} { string map {\\ {}} [$object getName] }

# One gate a line: function, output, inputs.
set gates {}
foreach line [split $patch_gates \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    lappend gates [list [lindex $line 0] [lindex $line 1] [lrange $line 2 end]]
}

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- helpers
# Registers carry the synthesis suffix after a dollar sign.
set named {}
foreach inst [$block getInsts] {
    set plain [plain_name $inst]
    if {![regexp {^(u_csr|u_clkrst|u_gate_csr)\.} $plain]} continue
    dict set named $plain $inst
    regsub {\$.*$} $plain {} stem
    dict set named $stem $inst
}

proc find_inst {name} {
    global named
    if {![dict exists $named $name]} { error "eco_a1: no instance $name" }
    dict get $named $name
}

proc clock_domain_of {inst} {
    expr {[string match *_flop_axi* [$inst getName]] ? "clk_axi" : "clk"}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "eco_a1: net [$net getName] has no driver"
}

# Nets that carry a net's value or its inverse, through buffers and
# inverters: pairs of net and polarity (1 for the same value).
proc value_nets {net} {
    set found [list [list $net 1]]
    set queue [list [list $net 1]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current polarity
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match spare_* [$inst getName]] || ![regexp {^(BUF|INV)x} $master]} continue
            set next [[output_iterm $inst] getNet]
            if {$next eq "NULL" || [lsearch -exact -index 0 $found $next] >= 0} continue
            set next_polarity [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
            lappend found [list $next $next_polarity]
            lappend queue [list $next $next_polarity]
        }
    }
    return $found
}

# Only V1, M2, V2, M3, V3 and M4 may change, so a net that the patch
# touches must have wires on these alone.
set allowed_layers {V1 M2 V2 M3 V3 M4}
set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc wire_layers {net} {
    global path_itr path path_shape
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [string map {M V} [[$via getBottomLayer] getName]]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni $layers} { lappend layers $layer }
        }
    }
    return $layers
}

proc layers_allowed {net} {
    global allowed_layers
    foreach layer [wire_layers $net] {
        if {$layer ni $allowed_layers} { return 0 }
    }
    return 1
}

# The nearest net of a list to a point, by its nearest pin.
proc nearest_net {entries target} {
    set best ""
    foreach entry $entries {
        set net [lindex $entry 0]
        foreach iterm [$net getITerms] {
            set cost [distance [centre [$iterm getInst]] $target]
            if {$best eq "" || $cost < [lindex $best 1]} { set best [list $entry $cost] }
        }
    }
    return $best
}

# ---------------------------------------------------------------- patch against the compare
# The end points that the compare of the two synthesized netlists finds
# new or changed must be exactly the patch's registers and outputs.
set expected {}
dict for {register entry} $patch_registers {
    lappend expected "new $register/CLK" "new $register/D"
}
dict for {signal pin} $patch_outputs {
    lappend expected "changed [join $pin /]"
}
set file [open $::env(ECO_LIST)]
set found {}
set synthesis_names {}
foreach line [split [string trim [read $file]] \n] {
    lassign $line kind end
    set instance [lindex [split $end /] 0]
    regsub {\$[^/]*/} $end / end
    lappend found "$kind $end"
    dict set synthesis_names [lindex [split $end /] 0] $instance
}
close $file
foreach item $found {
    if {$item ni $expected} { error "eco_a1: the patch leaves out $item" }
}
foreach item $expected {
    if {$item ni $found} { error "eco_a1: the patch changes [lindex $item 1], which the compare finds unchanged" }
}
puts "eco_a1: the patch covers the [llength $found] new and changed end points of the compare"

# ---------------------------------------------------------------- patch inputs
# The resets reach the whole core, so they do not pull the patch towards
# their synchronizers. They are taken from the copy of their tree nearest
# the rest of the patch's inputs, through an inverter of the patch's own
# where that copy is inverted.
set global_inputs {axi_reset core_reset}

set input_nets {}
set input_home {}
dict for {signal anchor} $patch_inputs {
    lassign $anchor kind object pin
    switch $kind {
        qn {
            set net [[[find_inst $object] findITerm QN] getNet]
            dict set input_nets $signal [value_nets $net]
        }
        port {
            # Behind the port's buffer only: a port meets no logic directly.
            set net [[$block findBTerm $object] getNet]
            dict set input_nets $signal [lrange [value_nets $net] 1 end]
            if {![llength [dict get $input_nets $signal]]} { error "eco_a1: port $object has no buffer" }
        }
        pin {
            set net [[[find_inst $object] findITerm $pin] getNet]
            dict set input_nets $signal [list [list $net 1]]
        }
    }
    if {$net eq "NULL"} { error "eco_a1: input $signal ($anchor) has no net" }
    dict set input_home $signal [driver_point $net]
}

dict for {signal entries} $input_nets {
    set text {}
    foreach entry $entries {
        lassign $entry net polarity
        lappend text "[$net getName]:$polarity:[join [wire_layers $net] ,]"
    }
    puts "eco_a1: candidates $signal [join $text { }]"
}

set patch_centre [mean_point [lmap signal [dict keys $input_home] {
    expr {$signal in $global_inputs ? [continue] : [dict get $input_home $signal]}
}]]
foreach signal $global_inputs {
    set best [nearest_net [dict get $input_nets $signal] $patch_centre]
    if {$best eq ""} { error "eco_a1: no copy of $signal on the allowed layers" }
    lassign [lindex $best 0] net polarity
    if {$polarity} {
        dict set input_nets $signal [list [list $net 1]]
        dict set input_home $signal [driver_point $net]
    } else {
        set inverted "${signal}_inverted"
        dict unset input_nets $signal
        dict unset input_home $signal
        dict set patch_inputs $inverted [dict get $patch_inputs $signal]
        dict unset patch_inputs $signal
        dict set input_nets $inverted [list [list $net 1]]
        dict set input_home $inverted [driver_point $net]
        set gates [linsert $gates 0 [list INV $signal [list $inverted]]]
        lappend global_inputs $inverted
    }
    puts [format "eco_a1: %s from net %s, %.1f um from the patch's centre%s" $signal [$net getName] \
        [expr {[lindex $best 1] / 1000.0}] [expr {$polarity ? "" : ", inverted"}]]
}

# ---------------------------------------------------------------- free spares
# A spare is free while every input but the clock and scan pins is tied in
# its island and a gate's output is open.
set free_spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie* $name]} continue
    set unused 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^spare_c\d+r\d+_(hi|lo)$} [$net getName]]} { set unused 0 }
    }
    if {![string match *_flop_* $name] && [[output_iterm $inst] getNet] ne "NULL"} { set unused 0 }
    if {$unused} { dict set free_spares $name [list $inst [centre $inst]] }
}
puts "eco_a1: [dict size $free_spares] free spare cells"

# ---------------------------------------------------------------- implementations
# Each function of the patch on a spare kind, with the kind's pins taking
# the gate's inputs by position or a tie value. The first entry is the
# natural kind.
set implementations {
    INV   {{INVx1 {A 0}} {INVx3 {A 0}} {XNOR2x1 {A 0 B lo}} {NAND2x1 {A 0 B hi}} {NOR2x1 {A 0 B lo}}}
    NAND2 {{NAND2x1 {A 0 B 1}} {OAI21x1 {A1 0 A2 lo B 1}} {OAI22x1 {A1 0 A2 lo B1 1 B2 lo}} {AOI21x1 {A1 0 A2 1 B lo}}}
    NOR2  {{NOR2x1 {A 0 B 1}} {AOI21x1 {A1 0 A2 hi B 1}} {AOI22x1 {A1 0 A2 hi B1 1 B2 hi}} {OAI21x1 {A1 0 A2 1 B hi}}}
    AND2  {{AO22x1 {A1 0 A2 1 B1 lo B2 lo}}}
    OR2   {{AO22x1 {A1 0 A2 hi B1 1 B2 hi}}}
    AOI21 {{AOI21x1 {A1 0 A2 1 B 2}} {AOI22x1 {A1 0 A2 1 B1 2 B2 hi}}}
    AO22  {{AO22x1 {A1 0 A2 1 B1 2 B2 3}}}
}

proc spare_kind {inst} {
    regsub {_ASAP7_75t_[RLS]+$} [[$inst getMaster] getName] {} kind
    return $kind
}

# The nearest free spare of one of the kinds, a substitute counting 2 um
# farther than the natural kind.
proc take_spare {kinds target} {
    global free_spares
    set best ""
    set rank 0
    foreach kind $kinds {
        dict for {name entry} $free_spares {
            lassign $entry inst point
            if {[spare_kind $inst] ne $kind} continue
            set cost [expr {[distance $point $target] + 2000 * $rank}]
            if {$best eq "" || $cost < [lindex $best 1]} { set best [list $name $cost $kind] }
        }
        incr rank
    }
    if {$best eq ""} { error "eco_a1: no free spare of $kinds" }
    dict unset free_spares [lindex $best 0]
    return [list [lindex $best 0] [lindex $best 2]]
}

# ---------------------------------------------------------------- registers
# Each register goes to the nearest free spare flop of its clock, to the
# mean place of the patch inputs that its next state reads.
set gate_inputs {}
foreach gate $gates { dict set gate_inputs [lindex $gate 1] [lindex $gate 2] }

proc leaf_inputs {signal seen} {
    global gate_inputs patch_inputs
    if {[dict exists $patch_inputs $signal]} { return [list $signal] }
    if {![dict exists $gate_inputs $signal] || $signal in $seen} { return {} }
    set leaves {}
    foreach input [dict get $gate_inputs $signal] {
        lappend leaves {*}[leaf_inputs $input [concat $seen $signal]]
    }
    return [lsort -unique $leaves]
}

set signal_point {}
set signal_net {}
set register_spares {}
foreach {register entry} $patch_registers {
    lassign $entry domain next output
    set points {}
    foreach leaf [leaf_inputs $next {}] {
        if {$leaf ni $global_inputs} { lappend points [dict get $input_home $leaf] }
    }
    foreach {other other_entry} $patch_registers {
        if {[dict exists $signal_point [lindex $other_entry 2]]} {
            lappend points [dict get $signal_point [lindex $other_entry 2]]
        }
    }
    set target [mean_point $points]
    set best ""
    dict for {name spare} $free_spares {
        lassign $spare inst point
        if {![string match *_flop_* $name]} continue
        if {[clock_domain_of $inst] ne $domain} continue
        if {$best eq "" || [distance $point $target] < [lindex $best 1]} { set best [list $name [distance $point $target]] }
    }
    if {$best eq ""} { error "eco_a1: no free spare flop of $domain" }
    set name [lindex $best 0]
    set inst [lindex [dict get $free_spares $name] 0]
    dict unset free_spares $name
    dict set register_spares $register $inst
    dict set signal_point $output [centre $inst]
    dict set signal_net $output [[$inst findITerm QN] getNet]
    puts [format "eco_a1: register %-36s on %s, %.1f um from its inputs" $register $name [expr {[lindex $best 1] / 1000.0}]]
}

# ---------------------------------------------------------------- gates
# In patch order, which reads every signal after it is made.
set output_sinks {}
dict for {signal pin} $patch_outputs {
    dict set output_sinks $signal [centre [find_inst [lindex $pin 0]]]
}

set gate_spares {}
set used_kinds {}
foreach gate $gates {
    lassign $gate function output args
    set points {}
    foreach input $args {
        if {$input in {0 1} || $input in $global_inputs} continue
        if {[dict exists $signal_point $input]} {
            lappend points [dict get $signal_point $input]
        } elseif {[dict exists $input_home $input]} {
            lappend points [dict get $input_home $input]
        } else {
            error "eco_a1: $output reads $input before it is made"
        }
    }
    if {[dict exists $output_sinks $output]} { lappend points [dict get $output_sinks $output] }
    if {![llength $points]} { lappend points $patch_centre }
    set target [mean_point $points]
    set choices [dict get $implementations $function]
    lassign [take_spare [lmap choice $choices { lindex $choice 0 }] $target] name kind
    foreach choice $choices {
        if {[lindex $choice 0] eq $kind} { set pins [lindex $choice 1] }
    }
    set inst [$block findInst $name]
    dict set gate_spares $output [list $inst $pins $args $function]
    dict set signal_point $output [centre $inst]
    dict incr used_kinds $kind
}

# ---------------------------------------------------------------- input nets
# Of the nets that carry an input's value, the one nearest the gates that
# read it.
set readers {}
foreach gate $gates {
    lassign $gate function output args
    foreach input $args {
        if {[dict exists $patch_inputs $input]} {
            dict lappend readers $input [dict get $signal_point $output]
        }
    }
}
dict for {signal entries} $input_nets {
    if {![dict exists $readers $signal]} { error "eco_a1: input $signal is read by no gate" }
    set same [lmap entry $entries { expr {[lindex $entry 1] ? $entry : [continue]} }]
    set best [nearest_net $same [mean_point [dict get $readers $signal]]]
    if {$best eq ""} { error "eco_a1: no net of $signal on the allowed layers" }
    dict set signal_net $signal [lindex $best 0 0]
}

# ---------------------------------------------------------------- connections
# A net that loses a pin is routed again whole, or keeps its wires without
# the stub to that pin; a net that only gains pins keeps its wires and gets
# branches to them.
set touched {}
set cut_pins {}
set gained_pins {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getName] ni $touched} { lappend touched [$net getName] }
}

proc signal_of {name} {
    global signal_net block
    if {![dict exists $signal_net $name]} {
        set net [odb::dbNet_create $block "eco_a1_$name"]
        $net setSigType SIGNAL
        dict set signal_net $name $net
    }
    dict get $signal_net $name
}

proc island_tie {inst value} {
    set island [string range [$inst getName] 0 [string length spare_c00r00]-1]
    [ord::get_db_block] findNet "${island}_$value"
}

# Spare cells and their tie nets are protected from the flow's repair.
# The protection is lifted for the edit and put back after it.
proc connect {iterm net} {
    set inst [$iterm getInst]
    set protected [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach other [list [$iterm getNet] $net] {
        if {$other ne "NULL"} { $other setDoNotTouch 0 }
    }
    set old_net [$iterm getNet]
    if {$old_net ne $net} {
        touch $old_net
        if {$old_net ne "NULL"} {
            set box [$iterm getBBox]
            dict lappend ::cut_pins [$old_net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        $iterm disconnect
        $iterm connect $net
        touch $net
        dict lappend ::gained_pins [$net getName] [list [$inst getName] [[$iterm getMTerm] getName]]
    }
    $inst setDoNotTouch $protected
}

dict for {output entry} $gate_spares {
    lassign $entry inst pins args function
    foreach {pin source} $pins {
        set iterm [$inst findITerm $pin]
        if {$source in {hi lo}} {
            connect $iterm [island_tie $inst $source]
        } else {
            set input [lindex $args $source]
            if {$input in {0 1}} {
                connect $iterm [island_tie $inst [expr {$input ? "hi" : "lo"}]]
            } else {
                connect $iterm [signal_of $input]
            }
        }
    }
    connect [output_iterm $inst] [signal_of $output]
}

dict for {register entry} $patch_registers {
    lassign $entry domain next output
    set inst [dict get $register_spares $register]
    connect [$inst findITerm D] [signal_of $next]
    touch [[$inst findITerm QN] getNet]
}

dict for {signal pin} $patch_outputs {
    connect [[find_inst [lindex $pin 0]] findITerm [lindex $pin 1]] [signal_of $signal]
}

foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

# ---------------------------------------------------------------- wires of the touched nets
# New nets and nets whose wires lie on the allowed layers are routed again
# whole. The others keep their wires: a stub to a pin that such a net lost
# is cut off later, and the pins that it gained are joined to its wires.
set rerouted {}
set kept {}
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL" || [layers_allowed $net]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend rerouted $name
    } else {
        lappend kept $name
        puts "eco_a1: $name keeps its wires on [join [wire_layers $net] {, }]"
    }
}

# ---------------------------------------------------------------- report and results
puts "eco_a1: [llength $gates] patch gates, [dict size $gate_spares] gates and [dict size $patch_registers] registers on spares, [llength $touched] nets touched, [llength $rerouted] routed again whole, [llength $kept] keep their wires"
dict for {kind count} $used_kinds { puts [format "eco_a1: used %-8s %d" $kind $count] }
dict for {output entry} $gate_spares {
    lassign $entry inst pins args function
    puts [format "eco_a1: %-15s %-6s on %s" $output $function [$inst getName]]
}

foreach {file_name names} [list touched_nets.txt $touched rerouted_nets.txt $rerouted kept_nets.txt $kept] {
    set file [open $eco_dir/$file_name w]
    puts $file [join $names \n]
    close $file
}
# The spare flop of each new register under the register's name in the
# synthesized netlist, for the equivalence proof of the routed netlist.
set file [open $eco_dir/register_map.txt w]
dict for {register inst} $register_spares {
    puts $file "[$inst getName] [dict get $synthesis_names $register]"
}
close $file
set file [open $eco_dir/gained_pins.txt w]
foreach name $kept {
    if {[dict exists $gained_pins $name]} {
        foreach pin [dict get $gained_pins $name] { puts $file "$name $pin" }
    }
}
close $file
set file [open $eco_dir/cut_pins.txt w]
foreach name $kept {
    if {[dict exists $cut_pins $name]} {
        foreach box [dict get $cut_pins $name] { puts $file "$name $box" }
    }
}
close $file
write_def $eco_dir/patched.def
