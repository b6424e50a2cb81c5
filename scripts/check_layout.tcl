# ============================================================================
# check_layout.tcl : placed design against floorplan and scan targets
# ============================================================================

# Usage: LAYOUT_DEF=DEF LAYOUT_OUTLINE=wide|square FLOW_CONFIG=CONFIG_MK
#        openroad -exit scripts/check_layout.tcl
# Reads the placed DEF with the platform's LEFs, and the flow settings from
# CONFIG_MK. Prints PASS or FAIL for each target and exits 1 on a failure.
set def_file    $::env(LAYOUT_DEF)
set config_file $::env(FLOW_CONFIG)
set outline     $::env(LAYOUT_OUTLINE)

# Die of each outline, and the bands of the codeword buffer
set outlines {
    wide   {266.76 133.38 1}
    square {183.33 183.33 2}
}
if {![dict exists $outlines $outline]} {
    error "check_layout: unknown outline '$outline'"
}
lassign [dict get $outlines $outline] expected_width expected_height expected_bands

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_32x46} {
    read_lef $platform/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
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

proc um {dbu} { ord::dbu_to_microns $dbu }
proc plain_name {object} { string map {\\ {}} [$object getName] }

# Settings of the flow, as 'export NAME = VALUE' lines.
set settings {}
set file [open $config_file]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

# ---------------------------------------------------------------- outline and utilization
if {$outline eq "wide"} {
    set shape_ok [expr {abs($die_width - 2 * $die_height) < 0.01}]
    set shape "twice as wide as tall"
} else {
    set shape_ok [expr {abs($die_width - $die_height) < 0.001}]
    set shape "square"
}
verdict outline [expr {$shape_ok && abs($die_width - $expected_width) < 0.001 && abs($die_height - $expected_height) < 0.001}] \
    [format "die %.2f x %.2f um, %s, %.2f x %.2f um expected" $die_width $die_height $shape $expected_width $expected_height]

# Filler and decap cells of a routed layout fill the rows and are not
# counted; taps are.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization >= 50 && $utilization <= 70}] \
    [format "%.1f%% of the core (at most 70%% to route)" $utilization]

# ---------------------------------------------------------------- macros
set expected {
    fakeram_256x64  {u_cwbuf.gen_bank\[*\].u_hard_ram.u_macro} 5  MY
    fakeram_256x64  {u_cwbuf.gen_bank\[*\].u_rel_ram.u_macro}  5  R0
    fakeram7_128x64 u_vnu.u_cand_low_ram.u_macro             1  MY
    fakeram7_128x64 u_vnu.u_cand_high_ram.u_macro            1  R0
    fakeram7_128x64 u_vnu.u_c2v_ram0.u_macro                 1  MY
    fakeram7_128x64 u_vnu.u_c2v_ram1.u_macro                 1  R0
    fakeram_32x46   {u_output.gen_record\[*\].u_record_ram.u_macro} 4 MY
}
foreach {master pattern count orientation} $expected {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    set wrong [lmap inst $found { expr {[$inst getOrient] eq $orientation ? [continue] : [plain_name $inst]} }]
    verdict macros [expr {[llength $found] == $count && ![llength $wrong]}] \
        "$count of $pattern in $orientation, found [llength $found][expr {[llength $wrong] ? ", wrong: $wrong" : ""}]"
}
# The first band stands on the south edge of the core, and each further band
# on the one below it, within a micron.
set band_bottom [lsort -integer -unique [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [[$inst getBBox] yMin] : [continue]}
}]]
set bands_ok [expr {[llength $band_bottom] == $expected_bands && [lindex $band_bottom 0] == [$core yMin]}]
set bank_height [[[ord::get_db] findMaster fakeram_256x64] getHeight]
for {set band 1} {$band < [llength $band_bottom]} {incr band} {
    set gap [expr {[lindex $band_bottom $band] - [lindex $band_bottom [expr {$band - 1}]] - $bank_height}]
    if {$gap < 0 || $gap > [ord::microns_to_dbu 1.0]} { set bands_ok 0 }
}
verdict macros $bands_ok \
    "codeword buffer SRAMs in $expected_bands band(s) from the south edge of the core, found [llength $band_bottom]"

# ---------------------------------------------------------------- keep-outs
# No standard cell and no row may reach into the halo around a macro.
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
set intruders {}
set rows_in_halo 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} { incr rows_in_halo }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set b [$inst getBBox]
        if {[$b xMin] < $x1 && $x0 < [$b xMax] && [$b yMin] < $y1 && $y0 < [$b yMax]} {
            lappend intruders [plain_name $inst]
        }
    }
}
verdict keepouts [expr {$rows_in_halo == 0 && ![llength $intruders]}] \
    "halo [dict get $settings MACRO_ROWS_HALO_X] x [dict get $settings MACRO_ROWS_HALO_Y] um: $rows_in_halo rows and [llength $intruders] cells inside[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

# ---------------------------------------------------------------- pin sides
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    set distances [list \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set side ""
    set least ""
    foreach {name distance} $distances {
        if {$least eq "" || $distance < $least} { set least $distance; set side $name }
    }
    return $side
}

set misplaced {}
set corner_pins {clk axi_phase rst_n axi_rst_n}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $bterm]
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match in_* $name]} {
        set ok [expr {$side eq "west"}]
    } elseif {[string match out_* $name]} {
        set ok [expr {$side eq "east"}]
    } elseif {[string match s_axi_* $name]} {
        set ok [expr {$side eq "north" && abs($x - $die_width / 2) < $die_width / 6}]
    } elseif {[string match scan_* $name]} {
        set ok [expr {$side eq "south" && $x < 0.15 * $die_width}]
    } elseif {$name in $corner_pins} {
        set ok [expr {hypot($x, $y) < 25.0}]
    } else {
        set ok 0
    }
    if {!$ok} { lappend misplaced "$name ($side)" }
}
verdict pins [expr {![llength $misplaced]}] \
    "in_ west, out_ east, s_axi_ north centre, scan_ south west end, clock and resets within 25 um of the southwest corner[expr {[llength $misplaced] ? "; wrong: [lrange $misplaced 0 9]" : ""}]"

# ---------------------------------------------------------------- scan chains
# Each chain is followed from scan_in[k] through the SI pins (and lockup
# latches) to scan_out[k]. Buffers and inverters on the way are passed
# through.
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Port buffers, and on a routed layout the hold buffers and inverters that
# repair puts on chain paths: a cell with one signal input and one output.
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

# The next chain element behind a net: a scan input or a lockup latch, found
# breadth first through repeaters, which may also feed functional logic; or
# the scan output's net. Returns {kind iterm}.
proc next_stage {net end_net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] && [dict size $seen] < 64} {
        set queue [lassign $queue current]
        if {$current eq $end_net} { return [list end ""] }
        dict set seen $current 1
        foreach iterm [next_loads $current] {
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
                return [list element $iterm]
            }
        }
        foreach iterm [next_loads $current] {
            if {[is_repeater [$iterm getInst]]} {
                set out [output_net [$iterm getInst]]
                if {$out ne "NULL" && ![dict exists $seen $out]} { lappend queue $out }
            }
        }
    }
    return [list none ""]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set end   [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || $end eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set length 0
    set steps 0
    while {$steps < 100000} {
        incr steps
        lassign [next_stage $net [$end getNet]] kind next
        if {$kind eq "end"} break
        if {$kind eq "none"} {
            lappend chain_faults "chain $chain breaks after $length flops"
            break
        }
        if {[string match SDFH* [[[$next getInst] getMaster] getName]]} { incr length }
        set net [output_net [$next getInst]]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain ends at [plain_name [$next getInst]]"
            break
        }
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
verdict chains [expr {![llength $chain_faults] && $longest - $shortest <= 1 && [tcl::mathop::+ {*}$lengths] == $flops}] \
    "8 chains of [join $lengths /] flops, [tcl::mathop::+ {*}$lengths] of $flops scan flops[expr {[llength $chain_faults] ? "; [join $chain_faults {; }]" : ""}]"

# ---------------------------------------------------------------- routing layers
set allowed {M1 M2 M3 M4 M5 M6 M7}
set low  [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
verdict layers [expr {$low in $allowed && $high eq "M7"}] "routing from $low to $high within M1 to M7"

set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict layers [expr {$supply_layers eq "M7"}] "supply pins on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}], expected M7"

puts "check_layout: $passed passed, $failed failed"
if {$failed} { exit 1 }
