# ============================================================================
# check_spares.tcl : spare cell islands, their ties, clocks and reach
# ============================================================================

# Usage: LAYOUT_DEF=DEF openroad -exit -no_init scripts/check_spares.tcl
# Exits 1 on any FAIL line, and also when the DEF is missing or unreadable.
set passed 0
set failed 0

proc verdict {item ok text} {
    if {$ok} {
        puts "PASS $item: $text"
        incr ::passed
    } else {
        puts "FAIL $item: $text"
        incr ::failed
    }
}

proc give_up {text} {
    verdict read 0 $text
    puts "check_spares: $::passed passed, $::failed failed"
    exit 1
}

# ---------------------------------------------------------------- layout
if {![info exists ::env(LAYOUT_DEF)] || ![file readable $::env(LAYOUT_DEF)]} {
    give_up "no readable DEF named by LAYOUT_DEF"
}
set def_file $::env(LAYOUT_DEF)

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_32x46} {
    read_lef $platform/$macro.lef
}
if {[catch {read_def $def_file} message]} {
    give_up "$def_file cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    give_up "$def_file holds no components"
}

set flop_reach_um   30.0
set island_reach_um 20.0
set clock_root      clk
set scan_enable     scan_en

proc um {dbu} { format %.1f [ord::dbu_to_microns $dbu] }
proc plain_name {object} { string map {\\ {}} [$object getName] }
proc cell_name {inst} { regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc at {inst} {
    lassign [centre $inst] x y
    return "[plain_name $inst] at [um $x], [um $y]"
}

# ---------------------------------------------------------------- net helpers
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc driven {net} {
    if {[driver $net] ne ""} { return 1 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { return 1 }
    }
    return 0
}

proc loaded {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} { return 1 }
    }
    return 0
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$direction eq "input" && [$iterm isInputSignal]} { lappend pins $iterm }
        if {$direction eq "output" && [$iterm isOutputSignal]} { lappend pins $iterm }
    }
    return $pins
}

# The tie cell that drives a net, or nothing.
proc tie_cell {net} {
    if {$net eq "NULL"} { return "" }
    set source [driver $net]
    if {$source eq "" || ![regexp {^TIE(HI|LO)} [cell_name [$source getInst]]]} { return "" }
    return [$source getInst]
}

# ---------------------------------------------------------------- clock of a register
# The clock net is followed back through buffers, inverters and clock gates
# to the clk port. The result is a list {domain rooted gate reason}. The
# domain is clk_axi behind the AXI clock gate and clk elsewhere. A path is
# rooted when it reaches the port through clock cells alone, and gate names
# the first other clock gate passed.
set clock_memo [dict create]

proc clock_path {net} {
    if {$net eq "NULL"} { return {clk 0 "" "CLK is open"} }
    if {[dict exists $::clock_memo $net]} { return [dict get $::clock_memo $net] }
    dict set ::clock_memo $net [list clk 0 "" "a loop at [plain_name $net]"]
    set result [clock_path_step $net]
    dict set ::clock_memo $net $result
    return $result
}

proc clock_path_step {net} {
    set source [driver $net]
    if {$source eq ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $::clock_root} { return {clk 1 "" ""} }
        }
        return [list clk 0 "" "net [plain_name $net] has no clock source"]
    }
    set inst [$source getInst]
    set cell [cell_name $inst]
    if {[regexp {^ICG} $cell]} {
        set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set input [$inst findITerm A]
    } else {
        return [list clk 0 "" "[plain_name $inst] ($cell) is no clock cell"]
    }
    if {$input eq "NULL"} { return [list clk 0 "" "[plain_name $inst] has no clock input"] }
    lassign [clock_path [$input getNet]] domain rooted gate reason
    if {[string match "u_clkrst.u_axi_clock_gate.*" [plain_name $inst]]} {
        set domain clk_axi
    } elseif {[regexp {^ICG} $cell] && $gate eq ""} {
        set gate [plain_name $inst]
    }
    list $domain $rooted $gate $reason
}

# ---------------------------------------------------------------- scan enable
# Repair builds the scan enable tree from buffers and inverter pairs, so the
# net must reach scan_en through an even number of inverters.
set enable_memo [dict create]

proc carries_scan_enable {net {inverted 0}} {
    if {$net eq "NULL"} { return 0 }
    set key "$net $inverted"
    if {[dict exists $::enable_memo $key]} { return [dict get $::enable_memo $key] }
    dict set ::enable_memo $key 0
    set result 0
    set source [driver $net]
    if {$source eq ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $::scan_enable && !$inverted} { set result 1 }
        }
    } else {
        set inst [$source getInst]
        set cell [cell_name $inst]
        set input [$inst findITerm A]
        if {$input ne "NULL" && [regexp {^(BUF|HB|INV)} $cell]} {
            set flip [expr {[string match INV* $cell] ? !$inverted : $inverted}]
            set result [carries_scan_enable [$input getNet] $flip]
        }
    }
    dict set ::enable_memo $key $result
    return $result
}

# ---------------------------------------------------------------- spare kinds
# Kinds go by master name. An island needs a kind of each group, and its
# inverters and buffers in two drives each.
proc spare_kind {cell} {
    foreach {pattern kind} {
        ^SDFH    flop
        ^NAND2x  nand2
        ^NOR2x   nor2
        ^AOI21x  aoi21
        ^AOI22x  aoi22
        ^OAI21x  oai21
        ^OAI22x  oai22
        ^XOR2x   xor2
        ^XNOR2x  xnor2
        ^AO22x   ao22
        ^INVx    inv
        ^BUFx    buf
        ^TIEHI   tiehi
        ^TIELO   tielo
    } {
        if {[regexp $pattern $cell]} { return $kind }
    }
    return other
}

set kind_order {
    {flop clk} {flop clk_axi} nand2 nor2 aoi21 aoi22 oai21 oai22 xor2 xnor2 ao22 inv buf tiehi tielo other
}
set island_groups {
    nand2  nand2
    nor2   nor2
    aoi    {aoi21 aoi22}
    oai    {oai21 oai22}
    xor    {xor2 xnor2}
    ao22   ao22
    inv    inv
    buf    buf
    tiehi  tiehi
    tielo  tielo
}

# ---------------------------------------------------------------- cells of the layout
set spares {}
set registers {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [plain_name $inst]]} {
        lappend spares $inst
        continue
    }
    if {[$master isBlock]} continue
    set cell [cell_name $inst]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    lappend cells $inst
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $cell]} { lappend registers $inst }
}

# ---------------------------------------------------------------- spares one by one
set counts [dict create]
foreach kind $kind_order { dict set counts $kind {0 0 {}} }
set islands [dict create]
set spare_flops [dict create clk {} clk_axi {}]

set misnamed {}
set wrong_masters {}
set unfixed {}
set tie_faults {}
set foreign_ties 0
set unused_gates 0
set gate_count 0
set d_faults {}
set unused_flops 0
set clock_faults {}
set chain_faults {}
set enable_faults {}
set spare_flop_count 0

proc island_of {inst} {
    if {[regexp {^spare_(c\d\dr\d\d)_\w+$} [plain_name $inst] -> island]} { return $island }
    return ""
}

proc count {kind used cell} {
    lassign [dict get $::counts $kind] unused_count used_count masters
    if {$used} { incr used_count } else { incr unused_count }
    lappend masters $cell
    dict set ::counts $kind [list $unused_count $used_count [lsort -unique $masters]]
}

foreach inst $spares {
    set name [plain_name $inst]
    set cell [cell_name $inst]
    set kind [spare_kind $cell]
    set island [island_of $inst]
    if {$island eq ""} { lappend misnamed $name }
    if {$kind eq "other" || ![string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
        lappend wrong_masters "$name ([[$inst getMaster] getName])"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend unfixed "$name ([$inst getPlacementStatus])" }
    if {$island ne ""} { dict lappend islands $island [list $kind $cell $inst] }

    switch $kind {
        flop {
            incr spare_flop_count
            lassign [clock_path [[$inst findITerm CLK] getNet]] domain rooted gate reason
            set d_net [[$inst findITerm D] getNet]
            set used [expr {$d_net ne "NULL" && [driven $d_net] && [tie_cell $d_net] eq ""}]
            if {!$used} {
                incr unused_flops
                if {[tie_cell $d_net] eq ""} { lappend d_faults "$name D [expr {$d_net eq "NULL" ? "open" : "on [plain_name $d_net]"}]" }
            }

            # A used spare flop may have been moved onto a gated leaf by the ECO.
            if {!$rooted} {
                lappend clock_faults "$name off the clock tree, $reason"
            } elseif {!$used && $gate ne ""} {
                lappend clock_faults "$name behind clock gate $gate"
            }

            set si_net [[$inst findITerm SI] getNet]
            set qn_net [[$inst findITerm QN] getNet]
            if {$si_net eq "NULL" || ![driven $si_net]} {
                lappend chain_faults "$name SI undriven"
            } elseif {[tie_cell $si_net] ne ""} {
                lappend chain_faults "$name SI tied"
            }
            if {$qn_net eq "NULL" || ![loaded $qn_net]} { lappend chain_faults "$name QN read by nothing" }
            if {![carries_scan_enable [[$inst findITerm SE] getNet]]} { lappend enable_faults $name }

            count "flop $domain" $used $cell
            dict lappend spare_flops $domain [list {*}[centre $inst] $inst]
        }
        tiehi - tielo {
            set used 0
            foreach output [signal_pins $inst output] {
                set net [$output getNet]
                if {$net eq "NULL"} continue
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && ![string match spare_* [plain_name [$iterm getInst]]]} { set used 1 }
                }
                if {[llength [$net getBTerms]]} { set used 1 }
            }
            count $kind $used $cell
        }
        default {
            incr gate_count
            set used 0
            foreach output [signal_pins $inst output] {
                if {[$output getNet] ne "NULL" && [loaded [$output getNet]]} { set used 1 }
            }
            if {!$used} {
                incr unused_gates
                foreach input [signal_pins $inst input] {
                    set net [$input getNet]
                    set pin [[$input getMTerm] getName]
                    set tie [tie_cell $net]
                    if {$net eq "NULL"} {
                        lappend tie_faults "$name $pin open"
                    } elseif {$tie eq ""} {
                        lappend tie_faults "$name $pin on [plain_name $net]"
                    } elseif {[island_of $tie] ne $island} {
                        incr foreign_ties
                    }
                }
            }
            count $kind $used $cell
        }
    }
}

# ---------------------------------------------------------------- counts
puts [format "check_spares: %-14s %6s %6s  %s" kind unused used masters]
foreach kind $kind_order {
    lassign [dict get $counts $kind] unused_count used_count masters
    puts [format "check_spares: %-14s %6d %6d  %s" $kind $unused_count $used_count [join $masters " "]]
}

# With no spares at all each of these fails with that reason.
proc about {count text} {
    expr {$count > 0 ? $text : "no spare cells to check"}
}
proc first {faults} {
    set more [expr {[llength $faults] > 8 ? ", ..." : ""}]
    expr {[llength $faults] ? "; [join [lrange $faults 0 7] {, }]$more" : ""}
}
proc share {faults total} {
    expr {$total - [llength [lsort -unique [lmap fault $faults { lindex $fault 0 }]]]}
}

set spare_count [llength $spares]
verdict spares [expr {$spare_count > 0}] \
    "$spare_count spare_ instances in [dict size $islands] islands, $spare_flop_count flops"
verdict names [expr {$spare_count > 0 && ![llength $misnamed]}] \
    [about $spare_count "[expr {$spare_count - [llength $misnamed]}] of $spare_count spares named spare_c<CC>r<RR>_<role>[first $misnamed]"]
verdict masters [expr {$spare_count > 0 && ![llength $wrong_masters]}] \
    [about $spare_count "[expr {$spare_count - [llength $wrong_masters]}] of $spare_count spares RVT cells of a spare kind[first $wrong_masters]"]
verdict fixed [expr {$spare_count > 0 && ![llength $unfixed]}] \
    [about $spare_count "[expr {$spare_count - [llength $unfixed]}] of $spare_count spares FIXED[first $unfixed]"]

# ---------------------------------------------------------------- ties, clocks and chains
verdict ties [expr {$gate_count > 0 && ![llength $tie_faults]}] \
    [about $gate_count "[share $tie_faults $unused_gates] of $unused_gates unused spare gates with every input on a tie net, $foreign_ties inputs on another island's tie[first $tie_faults]"]
verdict flop_ties [expr {$spare_flop_count > 0 && ![llength $d_faults]}] \
    [about $spare_flop_count "[share $d_faults $unused_flops] of $unused_flops unused spare flops with D on a tie net[first $d_faults]"]
verdict clocks [expr {$spare_flop_count > 0 && ![llength $clock_faults]}] \
    [about $spare_flop_count "[share $clock_faults $spare_flop_count] of $spare_flop_count spare flops on a free-running leaf of clk or clk_axi, or used and on any leaf[first $clock_faults]"]
verdict chains [expr {$spare_flop_count > 0 && ![llength $chain_faults]}] \
    [about $spare_flop_count "[share $chain_faults $spare_flop_count] of $spare_flop_count spare flops with SI driven and QN read[first $chain_faults]"]
verdict scan_enable [expr {$spare_flop_count > 0 && ![llength $enable_faults]}] \
    [about $spare_flop_count "[share $enable_faults $spare_flop_count] of $spare_flop_count spare flops with SE on $scan_enable[first $enable_faults]"]

# ---------------------------------------------------------------- islands
# The centre of an island is the mean of its gates' centres, ties included.
set complete_centres {}
set island_faults {}
dict for {island members} $islands {
    set kinds {}
    set masters [dict create inv {} buf {}]
    set xs {}
    set ys {}
    foreach member $members {
        lassign $member kind cell inst
        if {$kind eq "flop"} {
            lassign [clock_path [[$inst findITerm CLK] getNet]] domain
            lappend kinds "flop $domain"
            continue
        }
        lappend kinds $kind
        if {$kind in {inv buf}} { dict lappend masters $kind $cell }
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set missing {}
    foreach {group members_of_group} $island_groups {
        set present 0
        foreach kind $members_of_group {
            if {$kind in $kinds} { set present 1 }
        }
        if {!$present} {
            lappend missing $group
        } elseif {$group in {inv buf} && [llength [lsort -unique [dict get $masters $group]]] < 2} {
            lappend missing "$group of two drives"
        }
    }
    if {[llength $xs] && ![llength $missing]} {
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lappend complete_centres [list $x $y $island]
    }
    if {"flop clk" ni $kinds} { lappend missing "flop of clk" }
    if {[llength $missing]} { lappend island_faults "$island lacks [join $missing {, }]" }
}
verdict islands [expr {[dict size $islands] > 0 && ![llength $island_faults]}] \
    [about [dict size $islands] "[llength $complete_centres] of [dict size $islands] islands hold every gate kind and a clk flop[first $island_faults]"]

# ---------------------------------------------------------------- nearest point search
# Points are binned on a square grid. Rings of bins are searched outwards
# until no point in a farther ring can be nearer than the best found.
set bin [ord::microns_to_dbu 10.0]
set extent [$block getBBox]
set ring_limit [expr {2 + max([$extent getDX], [$extent getDY]) / $bin}]

proc grid_of {points} {
    set grid [dict create]
    foreach point $points {
        lassign $point x y
        dict lappend grid "[expr {$x / $::bin}] [expr {$y / $::bin}]" $point
    }
    return $grid
}

proc nearest {grid x y} {
    if {![dict size $grid]} { return {} }
    set column [expr {$x / $::bin}]
    set row    [expr {$y / $::bin}]
    set best   ""
    set found  {}
    for {set ring 0} {$ring <= $::ring_limit} {incr ring} {
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            set step [expr {abs($i - $column) == $ring ? 1 : 2 * $ring}]
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
                if {![dict exists $grid "$i $j"]} continue
                foreach point [dict get $grid "$i $j"] {
                    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                        set found $point
                    }
                }
            }
        }
        if {$best ne "" && $best <= $ring * $::bin} break
    }
    list $best [lindex $found 2]
}

# The largest distance from a source to its nearest target, as a list
# {farthest source target beyond}.
proc reach {sources grid bound_um} {
    set bound [ord::microns_to_dbu $bound_um]
    set farthest -1
    set worst ""
    set target ""
    set beyond 0
    foreach inst $sources {
        lassign [centre $inst] x y
        lassign [nearest $grid $x $y] distance label
        if {$distance > $bound} { incr beyond }
        if {$distance > $farthest} {
            set farthest $distance
            set worst $inst
            set target $label
        }
    }
    list $farthest $worst $target $beyond
}

# ---------------------------------------------------------------- register reach
set registers_of [dict create clk {} clk_axi {}]
set untraced {}
foreach inst $registers {
    lassign [clock_path [[$inst findITerm CLK] getNet]] domain rooted gate reason
    dict lappend registers_of $domain $inst
    if {!$rooted} { lappend untraced "[plain_name $inst] ($reason)" }
}
verdict register_clocks [expr {[llength $registers] > 0 && ![llength $untraced]}] \
    "[expr {[llength $registers] - [llength $untraced]}] of [llength $registers] registers traced to $clock_root[first $untraced]"

foreach domain {clk clk_axi} {
    set sources [dict get $registers_of $domain]
    set targets [dict get $spare_flops $domain]
    if {![llength $sources]} {
        verdict "flop_reach $domain" 1 "no registers of $domain, none to reach"
        continue
    }
    if {![llength $targets]} {
        verdict "flop_reach $domain" 0 "no spare flop of $domain for [llength $sources] registers"
        continue
    }
    lassign [reach $sources [grid_of $targets] $flop_reach_um] farthest worst target beyond
    verdict "flop_reach $domain" [expr {$beyond == 0}] \
        [format "%d registers, farthest %s um from a spare flop of its clock (%s, nearest %s), %d beyond %.0f um" \
            [llength $sources] [um $farthest] [at $worst] [plain_name $target] $beyond $flop_reach_um]
}

# ---------------------------------------------------------------- cell reach
if {![llength $complete_centres]} {
    verdict island_reach 0 "no island holds every gate kind, [llength $cells] cells out of reach"
} else {
    lassign [reach $cells [grid_of $complete_centres] $island_reach_um] farthest worst target beyond
    verdict island_reach [expr {$beyond == 0}] \
        [format "%d cells, farthest %s um from the centre of a complete island (%s, nearest %s), %d beyond %.0f um" \
            [llength $cells] [um $farthest] [at $worst] $target $beyond $island_reach_um]
}

# ---------------------------------------------------------------- spares against the start
# After an ECO, every spare keeps its master, place and orientation from
# the layout that the ECO started from.
if {[info exists ::env(START_DEF)] && $::env(START_DEF) ne ""} {
    if {![file readable $::env(START_DEF)]} {
        give_up "no readable start DEF $::env(START_DEF)"
    }
    set file [open $::env(START_DEF)]
    set text [read $file]
    close $file
    set start_spares {}
    foreach {- name master x y orient} [regexp -all -inline -line \
            {^\s*- (spare_\S+) (\S+) \+ (?:FIXED|PLACED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)} $text] {
        dict set start_spares $name [list $master $x $y $orient]
    }
    set changed {}
    dict for {name entry} $start_spares {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend changed "$name removed"
            continue
        }
        lassign [$inst getLocation] x y
        set orient [string map {MXR90 FW MYR90 FE R0 N R180 S R90 W R270 E MX FS MY FN} [$inst getOrient]]
        set now [list [[$inst getMaster] getName] $x $y $orient]
        if {$now ne $entry} { lappend changed "$name [lindex $entry 0] at [lrange $entry 1 end], now $now" }
    }
    verdict spares_kept [expr {[dict size $start_spares] > 0 && ![llength $changed]}] \
        [format "%d of %d spares of the start layout with their master, place and orientation%s" \
            [expr {[dict size $start_spares] - [llength $changed]}] [dict size $start_spares] \
            [expr {[llength $changed] ? "; [lindex $changed 0]" : ""}]]
}

puts "check_spares: $passed passed, $failed failed"
if {$failed} { exit 1 }
