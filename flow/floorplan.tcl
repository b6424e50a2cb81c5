# ============================================================================
# floorplan.tcl : macros, keep-outs and unit regions by data flow
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Macro positions snap to the placement sites so that rows stay whole.
set ::site_width 0.054
set ::row_height 0.27
proc on_site {x} { expr {round($x / $::site_width) * $::site_width} }
proc on_row {y} { expr {round($y / $::row_height) * $::row_height} }

# Database names escape the brackets of generate blocks.
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc find_macro {master fragment} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string first $fragment [plain_name $inst]] >= 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $fragment"
    }
    return [lindex $found 0]
}

# place_macro moves each macro by less than a track so that its pins lie on
# the routing tracks of their layer; an exact place leaves M4 pins between
# tracks wherever the macro's edge is not on the 48 nm grid.
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [on_site $x] [on_row $y]] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Every SRAM pair faces one shared channel: the western SRAM is mirrored (MY)
# so that its pins, on the left edge of the cell, turn east toward the channel.
set channel 10.0

# ---------------------------------------------------------------- codeword buffer bands
# Five bank pairs along the south edge, as many to a band as the core's
# width takes with 12 um to spare, and the rest in a band on top of the
# first, from its west end. The pairs stand back to back, half a micron
# apart, and so do the bands. Of the first band's spare width, 60% goes to
# the southwest corner (clock entry, synchronizers and scan ports) and the
# rest to the east end.
set bank_width  16.72
set bank_height 42.0
set pair_width  [expr {2 * $bank_width + $channel}]
set pair_pitch  [expr {$pair_width + 0.5}]
set band_pairs  [expr {min(5, int(($core_width - 12.0) / $pair_pitch))}]
if {$band_pairs < 3} {
    error "floorplan: the core is [format %.1f $core_width] um wide, too narrow for the codeword buffer bands"
}
set spare [expr {$core_width - $band_pairs * $pair_pitch}]
set corner_width [expr {0.6 * $spare}]
for {set bank 0} {$bank < 5} {incr bank} {
    set x [expr {$core_left + $corner_width + ($bank % $band_pairs) * $pair_pitch}]
    set y [expr {$core_bottom + ($bank / $band_pairs) * ($bank_height + 0.5)}]
    put_macro [find_macro fakeram_256x64 "u_cwbuf.gen_bank\[$bank\].u_hard_ram"] $x $y MY
    put_macro [find_macro fakeram_256x64 "u_cwbuf.gen_bank\[$bank\].u_rel_ram"] \
        [expr {$x + $bank_width + $channel}] $y R0
}
set band_top [expr {$core_bottom + $bank_height}]

# ---------------------------------------------------------------- list SRAMs on the north edge
# Candidate lists west of the register block and C2V lists east of it, in
# data-flow order between row decoder, VNU and CNUs.
set list_width  16.72
set list_height 21.6
set list_pair   [expr {2 * $list_width + $channel}]
# One row below the core's top edge, which leaves the snap to tracks room.
set list_bottom [expr {$core_top - $list_height - $::row_height}]

# The pairs' centres, as fractions of the core's width, are settings of the
# outline.
set candidate_left [expr {$core_left + $::env(FLOOR_CANDIDATE_CENTRE) * $core_width - $list_pair / 2}]
put_macro [find_macro fakeram7_128x64 u_vnu.u_cand_low_ram] $candidate_left $list_bottom MY
put_macro [find_macro fakeram7_128x64 u_vnu.u_cand_high_ram] \
    [expr {$candidate_left + $list_width + $channel}] $list_bottom R0

set c2v_left [expr {$core_left + $::env(FLOOR_C2V_CENTRE) * $core_width - $list_pair / 2}]
put_macro [find_macro fakeram7_128x64 u_vnu.u_c2v_ram0] $c2v_left $list_bottom MY
put_macro [find_macro fakeram7_128x64 u_vnu.u_c2v_ram1] \
    [expr {$c2v_left + $list_width + $channel}] $list_bottom R0
set c2v_right [expr {$c2v_left + $list_pair}]

# ---------------------------------------------------------------- record SRAMs by the output
# A column west of the output unit, pins turned east toward it (MY).
set record_width  6.08
set record_height 11.2
set record_left   [expr {$core_right - 16.0 - $record_width}]
for {set record 0} {$record < 4} {incr record} {
    set y [expr {$band_top + 4.0 + $record * ($record_height + 3.0)}]
    put_macro [find_macro fakeram_32x46 "u_output.gen_record\[$record\].u_record_ram"] $record_left $y MY
}

# ---------------------------------------------------------------- southwest corner
# Global placement keeps logic out of the corner, which leaves room for the
# clock entry, the reset synchronizers and the scan port buffers. The
# blockage is soft, because taps and end caps lie under it.
set corner_blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $core_bottom] \
    [ord::microns_to_dbu [expr {$core_left + $corner_width - 2.0}]] [ord::microns_to_dbu $band_top]]
$corner_blockage setSoft

# ---------------------------------------------------------------- scan flops
# The swap comes before the regions, since it makes new instances.
source $::env(GCDEC_ROOT)/flow/scan_swap.tcl

# ---------------------------------------------------------------- check-node unit regions
# Each CNU gets a region of its own between the C2V SRAMs and the record
# column, stacked from the north edge. The regions are filled to 60% where
# the zone allows, so that white space stays beside the C2V write stages.
proc unit_area {prefix} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [plain_name $inst]] == 0} {
            set master [$inst getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return $area
}

set cnu_left  [expr {$c2v_right + 2.0}]
set cnu_right [expr {$record_left - 2.0}]
set cnu_top   $core_top
set cnu_count 0
while {[$block findInst "gen_cnu\[$cnu_count\].u_cnu.u_gate_unit.u_icg"] ne "NULL"} {
    incr cnu_count
}

# The zone reaches down to 16 um above the highest codeword buffer band
# below it, which leaves a corridor for the buses between the west and the
# east of the core. The fill is raised above 60% only where the zone is too
# small for that, and never above 80%.
set zone_floor $core_bottom
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box xMax]] > $cnu_left && [ord::dbu_to_microns [$box xMin]] < $cnu_right} {
        set zone_floor [expr {max($zone_floor, [ord::dbu_to_microns [$box yMax]])}]
    }
}

set cnu_area 0.0
for {set unit 0} {$unit < $cnu_count} {incr unit} {
    set cnu_area [expr {$cnu_area + [unit_area "gen_cnu\[$unit\]."]}]
}
set corridor 16.0
set zone_area [expr {($cnu_right - $cnu_left) * ($core_top - $zone_floor - $corridor)}]
set region_fill [expr {max(0.6, $cnu_area / $zone_area)}]
if {$region_fill > 0.8} {
    error [format "floorplan: the CNUs need %.0f um2, the zone holds %.0f um2" $cnu_area $zone_area]
}
for {set unit 0} {$unit < $cnu_count} {incr unit} {
    set prefix "gen_cnu\[$unit\]."
    set height [on_row [expr {[unit_area $prefix] / $region_fill / ($cnu_right - $cnu_left)}]]
    set bottom [expr {$cnu_top - $height}]
    if {$bottom < $zone_floor + $corridor - $::row_height} {
        error "floorplan: no room for the region of CNU $unit"
    }

    set region [odb::dbRegion_create $block "cnu_$unit"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $cnu_left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $cnu_right] [ord::microns_to_dbu $cnu_top]
    set group [odb::dbGroup_create $region "cnu_$unit"]
    foreach inst [$block getInsts] {
        if {[string first $prefix [plain_name $inst]] == 0} {
            $group addInst $inst
        }
    }
    puts [format "floorplan: CNU %d region %.1f %.1f %.1f %.1f, %d cells, fill %.0f%%" $unit \
        $cnu_left $bottom $cnu_right $cnu_top [llength [$group getInsts]] [expr {100 * $region_fill}]]
    set cnu_top $bottom
}

