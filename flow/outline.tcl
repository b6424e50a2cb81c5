# ============================================================================
# outline.tcl : die and core derived from the synthesized area
# ============================================================================

# The die is twice as wide as tall. The core starts at 52% utilization of the
# standard cells after synthesis and the macros, inside a margin of 2.16 um,
# which is eight rows and forty sites.
set utilization 0.52
set margin      2.16
set row_height  0.27
set site_width  0.054

set cell_area  0.0
set macro_area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core (2h - m)(h - m) = A with h the die height and m twice the margin,
# rounded up to whole rows.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set double_margin [expr {2 * $margin}]
set die_height [expr {(3 * $double_margin + sqrt($double_margin ** 2 + 8 * $core_target)) / 4}]
set rows [expr {int(ceil(($die_height - $double_margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + $double_margin}]
set die_width   [expr {2 * $die_height}]
set core_width  [expr {$die_width - $double_margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set utilization_reached [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization_reached]
