# ============================================================================
# taps.tcl : row cutting, end caps and taps, channel rows included
# ============================================================================

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows in the SRAM channels are short, and the end caps are their only taps.
# A row piece without a tap gets one at its west end.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped_rows {}
set tap_count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    lassign [$inst getLocation] x y
    dict lappend tapped_rows $y $x
    incr tap_count
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $tapped_rows [$box yMin]]} {
        foreach x [dict get $tapped_rows [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1; break }
        }
    }
    if {$found} continue
    set tap [odb::dbInst_create $block $tap_master "channel_tap_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
}
puts "taps: $tap_count taps in [llength [$block getRows]] rows, $added added"
