# ============================================================================
# outline.tcl : fixed die and core, starting utilization
# ============================================================================

# ---------------------------------------------------------------- outline
# The wide outline was sized at the RTL freeze, twice as wide as tall, and
# is fixed from then on, since it is a target of the block. The square
# outline of the derivative is sized by the same rule for the 900 MHz
# netlist. The core keeps a margin of 2.16 um (eight rows, forty sites) and
# holds 478 rows of 4,860 sites in the wide outline, 663 rows of 3,315 sites
# in the square one.
set margin 2.16
switch $::env(GCDEC_OUTLINE) {
    wide {
        set die_width   266.76
        set die_height  133.38
        set core_width  262.44
        set core_height 129.06
    }
    square {
        set die_width   183.33
        set die_height  183.33
        set core_width  179.01
        set core_height 179.01
    }
    default {
        error "outline: unknown outline '$::env(GCDEC_OUTLINE)'"
    }
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# ---------------------------------------------------------------- starting utilization
# The specification's figure counts the cells as synthesized. The second
# figure counts every flop at the area of its scan twin, which the floorplan
# swaps in later (DFFHQNxN becomes SDFHxN), and is the one held against the
# placement density.
set db    [ord::get_db]
set block [ord::get_db_block]

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set synthesized_area 0.0
set cell_area  0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set synthesized_area [expr {$synthesized_area + [master_area $master]}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
        incr scan_flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set core_area [expr {$core_width * $core_height}]
set synthesized_utilization [expr {100 * ($synthesized_area + $macro_area) / $core_area}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "outline: cells %.1f um2 as synthesized, %.1f um2 with %d scan flops, macros %.1f um2" \
    $synthesized_area $cell_area $scan_flops $macro_area]
puts [format "outline: start utilization %.2f%% as synthesized, %.2f%% with scan flops" \
    $synthesized_utilization $utilization]

# Global placement cannot spread the cells at a target density below the
# utilization, and taps, the clock tree and repair still add several points,
# so a netlist above the placement density does not fit the outline.
set utilization_limit [expr {100 * $::env(PLACE_DENSITY)}]
if {$utilization > $utilization_limit} {
    error [format "outline: the netlist does not fit, start utilization %.1f%% over %.0f%%" \
        $utilization $utilization_limit]
}
