# ============================================================================
# spares.tcl : spare-cell islands on a grid over the core
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

source [file join [file dirname [info script]] clock_domain.tcl]

# ---------------------------------------------------------------- island content
# Role, master and tie of every gate of an island. The kit has no two-input
# multiplexer, so AO22 with one of the inverters stands in for one.
set island_gates {
    nand2_0  NAND2x1_ASAP7_75t_R  lo
    nand2_1  NAND2x1_ASAP7_75t_R  lo
    nor2_0   NOR2x1_ASAP7_75t_R   hi
    nor2_1   NOR2x1_ASAP7_75t_R   hi
    aoi21    AOI21x1_ASAP7_75t_R  lo
    oai21    OAI21x1_ASAP7_75t_R  hi
    aoi22    AOI22x1_ASAP7_75t_R  lo
    oai22    OAI22x1_ASAP7_75t_R  hi
    xnor2    XNOR2x1_ASAP7_75t_R  lo
    ao22     AO22x1_ASAP7_75t_R   lo
    inv1_0   INVx1_ASAP7_75t_R    lo
    inv1_1   INVx1_ASAP7_75t_R    lo
    inv3     INVx3_ASAP7_75t_R    lo
    buf2     BUFx2_ASAP7_75t_R    lo
    buf4     BUFx4_ASAP7_75t_R    lo
}
foreach {role master tie} $island_gates { dict set gate_tie $role $tie }
set flop_master  SDFHx1_ASAP7_75t_R
set tiehi_master TIEHIx1_ASAP7_75t_R
set tielo_master TIELOx1_ASAP7_75t_R

# ---------------------------------------------------------------- grid
# 14 by 7 islands over the 262 x 129 um core of the wide outline: a pitch of
# 18.7 x 18.4 um puts every point of the core within 18.6 um (Manhattan) of
# its square's centre. The square outline's 11 by 11 over 179 um give 16.3,
# so that a row of islands stands in the corridor above its bank bands.
lassign $::env(SPARE_GRID) columns rows

set core [$block getCoreArea]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]

# ---------------------------------------------------------------- clock roots
# Spare flops hang on the roots, ahead of every clock gate but the AXI one,
# so that the tree builder gives them free-running leaves.
set clk_net [[$block findBTerm clk] getNet]
set axi_gate ""
foreach inst [$block getInsts] {
    if {[string match "u_clkrst.u_axi_clock_gate.*" [string map {\\ {}} [$inst getName]]]} { set axi_gate $inst }
}
if {$axi_gate eq "" || $clk_net eq "NULL"} {
    error "spares: no clk net or no AXI clock gate"
}
set axi_net [[$axi_gate findITerm GCLK] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------- AXI registers by square
# A square that holds a clk_axi register gets a clk_axi spare flop too.
set axi_squares {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_domain $inst] ne "clk_axi"} continue
    set box [$inst getBBox]
    set column [expr {int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $pitch_x)}]
    set row    [expr {int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $pitch_y)}]
    dict set axi_squares "$column,$row" 1
}

# ---------------------------------------------------------------- free spans
# Taps and macros, with the macros' halo, are the fixed objects that an
# island must miss. Each row keeps the spans taken in it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {2 * $row_height}]

set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    for {set y [expr {[$box yMin] - $margin}]} {$y < [$box yMax] + $margin} {incr y $row_height} {
        set row_y [expr {$y - ($y - [$core yMin]) % $row_height}]
        dict lappend taken $row_y [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
}

set row_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_at [$box yMin] $row
}

proc span_free {y x_min x_max} {
    upvar taken taken row_at row_at
    if {![dict exists $row_at $y]} { return 0 }
    set inside 0
    foreach row [dict get $row_at $y] {
        set box [$row getBBox]
        if {$x_min >= [$box xMin] && $x_max <= [$box xMax]} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span left right
            if {$x_min < $right && $x_max > $left} { return 0 }
        }
    }
    return 1
}

proc row_orient {y} {
    upvar row_at row_at
    [lindex [dict get $row_at $y] 0] getOrient
}

# ---------------------------------------------------------------- islands
proc tie_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

set island_count 0
set flop_count {clk 0 clk_axi 0}
set gate_count 0
set spare_area 0
set worst_offset 0.0

for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set prefix [format "spare_c%02dr%02d" $column $row]

        # Cells of the island, in two rows of about equal width
        set cells {}
        lappend cells [list tiehi $tiehi_master]
        foreach {role master tie} $island_gates { lappend cells [list $role $master] }
        lappend cells [list tielo $tielo_master]
        lappend cells [list flop_clk0 $flop_master]
        if {[dict exists $axi_squares "$column,$row"]} {
            lappend cells [list flop_axi0 $flop_master]
        }
        set total 0
        foreach cell $cells {
            incr total [[$db findMaster [lindex $cell 1]] getWidth]
        }
        set lower {}
        set upper {}
        set lower_width 0
        set upper_width 0
        foreach cell $cells {
            set width [[$db findMaster [lindex $cell 1]] getWidth]
            if {2 * ($lower_width + $width) <= $total + $width} {
                lappend lower $cell
                incr lower_width $width
            } else {
                lappend upper $cell
                incr upper_width $width
            }
        }
        set span [expr {max($lower_width, $upper_width)}]

        # Nearest free pair of rows to the square's centre
        set centre_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set centre_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
        set base_row [expr {round(($centre_y - [$core yMin]) / $row_height - 1)}]
        set base_site [expr {round(($centre_x - [$core xMin] - $span / 2.0) / $site_width)}]
        set best ""
        for {set reach 0} {$reach < 400 && $best eq ""} {incr reach} {
            foreach step [list $reach [expr {-$reach}]] {
                foreach row_step {0 2 -2 4 -4 6 -6} {
                    set y [expr {[$core yMin] + ($base_row + $row_step) * $row_height}]
                    set x [expr {[$core xMin] + ($base_site + $step) * $site_width}]
                    if {[span_free $y $x [expr {$x + $span}]] && [span_free [expr {$y + $row_height}] $x [expr {$x + $span}]]} {
                        set best [list $x $y]
                        break
                    }
                }
                if {$best ne ""} break
            }
        }
        if {$best eq ""} {
            error "spares: no room for island $prefix"
        }
        lassign $best x y
        set offset [expr {(abs($x + $span / 2.0 - $centre_x) + abs($y + $row_height - $centre_y)) / 1000.0}]
        set worst_offset [expr {max($worst_offset, $offset)}]
        dict lappend taken $y [list $x [expr {$x + $span}]]
        dict lappend taken [expr {$y + $row_height}] [list $x [expr {$x + $span}]]

        # Instances, fixed on their sites
        set hi [tie_net "${prefix}_hi"]
        set lo [tie_net "${prefix}_lo"]
        foreach {line cell_y} [list $lower $y $upper [expr {$y + $row_height}]] {
            set cell_x $x
            foreach cell $line {
                lassign $cell role master_name
                set master [$db findMaster $master_name]
                set inst [odb::dbInst_create $block $master "${prefix}_$role"]
                $inst setOrient [row_orient $cell_y]
                $inst setLocation $cell_x $cell_y
                $inst setPlacementStatus LOCKED
                incr cell_x [$master getWidth]
                set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / 1.0e6}]

                switch -glob $role {
                    tiehi   { [$inst findITerm H] connect $hi }
                    tielo   { [$inst findITerm L] connect $lo }
                    flop_clk* -
                    flop_axi* {
                        set domain [expr {[string match flop_axi* $role] ? "clk_axi" : "clk"}]
                        [$inst findITerm CLK] connect [expr {$domain eq "clk" ? $clk_net : $axi_net}]
                        [$inst findITerm D] connect $lo
                        [$inst findITerm SE] connect $scan_enable_net
                        dict incr flop_count $domain
                    }
                    default {
                        set tie [dict get $gate_tie $role]
                        foreach iterm [$inst getITerms] {
                            if {[$iterm isInputSignal]} {
                                $iterm connect [expr {$tie eq "hi" ? $hi : $lo}]
                            }
                        }
                        incr gate_count
                    }
                }
            }
        }
        incr island_count
    }
}

# ---------------------------------------------------------------- protection
# Repair, resizing and buffer removal leave the spare gates and their tie
# nets alone. The flops stay free until the tree is built, because the tree
# builder cannot move the clock pin of a protected cell.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_flop_* $name]} continue
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

global_connect

set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
puts [format "spares: %d islands of %d gates, %d clk and %d clk_axi flops, %.1f um2 (%.2f%% of the core), largest offset from the grid point %.1f um" \
    $island_count [expr {$gate_count / $island_count}] [dict get $flop_count clk] [dict get $flop_count clk_axi] \
    $spare_area [expr {100.0 * $spare_area / $core_area}] $worst_offset]
