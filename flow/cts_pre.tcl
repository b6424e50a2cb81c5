# ============================================================================
# cts_pre.tcl : SRAM clock pins off the tree before it is built
# ============================================================================

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of their I/O registers. Their clock pins are taken off here and hung
# on the register tree once it stands (cts_post.tcl).
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts_pre: SRAM [$inst getName] has no clock"
    }
    dict set ::sram_clock_nets [$inst getName] [$net getName]
    $pin disconnect
}
puts "cts_pre: [dict size $::sram_clock_nets] SRAM clock pins taken off the tree"

# ---------------------------------------------------------------- unit regions
# The CNU region has served placement. The legalizer keeps every cell that
# is not a member out of a region, so the tree's buffers and the gate copies
# would land outside it, far from their registers.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# ---------------------------------------------------------------- clock gates
source $::env(GCDEC_ROOT)/flow/clock_gates.tcl

# ---------------------------------------------------------------- clock wires
# The platform's clock wire estimate is a low-layer wire. The trunk runs on
# M6 and M7 and the branches mostly on M4 and M5, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- spare flops
# The spare flops of clk leave the root's tree while it is built, like the
# SRAM pins, and get a branch of their own after it (cts_post.tcl). As
# sinks of the root they added a hundred sinks across the core to it, which
# took it from four levels to six and every register 80 ps later.
set ::spare_clock_pins {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match spare_*_flop_clk* [[$iterm getInst] getName]]} {
        lappend ::spare_clock_pins $iterm
    }
}
foreach iterm $::spare_clock_pins { $iterm disconnect }
puts "cts_pre: [llength $::spare_clock_pins] spare flops taken off the tree"

# ---------------------------------------------------------------- root trunk
# The root's tree is laid here and the tree builder builds only below the
# unit gates. Given the root, the builder placed its first branch point at the
# centre of all 13 sinks, 182 um from the pin, and put a lone repeater before
# it. Its west branch then took the gates at the core's centre back past the
# registers near the pin, five levels in all (release 1.3). The trunk runs
# from a buffer at the pin through repeaters to a tap buffer at the mean place
# of the far sinks, and the builder gives the tap's net its leaf buffers. The
# sinks near the pin get a branch buffer beside the root buffer, because
# cts_post.tcl delays them to the clock's mean in any case.
set db [ord::get_db]
set root_master     [$db findMaster BUFx12f_ASAP7_75t_SL]
set repeater_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set tap_master      [$db findMaster BUFx24_ASAP7_75t_SL]
set branch_master   [$db findMaster BUFx4f_ASAP7_75t_SL]
set near_um    80.0
set segment_um 120.0

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set near_sinks {}
set far_sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [sink_location $iterm] x y
    if {[ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] < $near_um} {
        lappend near_sinks $iterm
    } else {
        lappend far_sinks $iterm
    }
}
if {![llength $far_sinks]} {
    error "cts_pre: no sink of clk farther than $near_um um from its pin"
}
set tap_x [expr {[tcl::mathop::+ {*}[lmap sink $far_sinks { lindex [sink_location $sink] 0 }]] / [llength $far_sinks]}]
set tap_y [expr {[tcl::mathop::+ {*}[lmap sink $far_sinks { lindex [sink_location $sink] 1 }]] / [llength $far_sinks]}]

# A trunk buffer at x y, driven from net input, with a new output net.
proc trunk_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_clk"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

foreach iterm [concat $near_sinks $far_sinks] { $iterm disconnect }
set root_net [trunk_buffer $root_master clock_root $clock_net $pin_x $pin_y]
set trunk $root_net
set length_um [ord::dbu_to_microns [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]]
set segments [expr {int(ceil($length_um / $segment_um))}]
for {set index 1} {$index < $segments} {incr index} {
    set x [expr {$pin_x + ($tap_x - $pin_x) * $index / $segments}]
    set y [expr {$pin_y + ($tap_y - $pin_y) * $index / $segments}]
    set trunk [trunk_buffer $repeater_master "clock_root_repeater_$index" $trunk $x $y]
}
set tap_net [trunk_buffer $tap_master clock_root_tap $trunk $tap_x $tap_y]
foreach iterm $far_sinks { $iterm connect $tap_net }
if {[llength $near_sinks]} {
    set near_net [trunk_buffer $branch_master clock_root_near $root_net $pin_x $pin_y]
    foreach iterm $near_sinks { $iterm connect $near_net }
}
puts [format "cts_pre: root trunk of %d buffers over %.0f um, %d sinks at the tap, %d near the pin" \
    [expr {$segments + 1}] $length_um [llength $far_sinks] [llength $near_sinks]]

# ---------------------------------------------------------------- tree nets
# The tree is built on the tap's net and on the unit gates' outputs only. A
# group gate and its copies then drive their flops directly, in place of a
# leaf buffer. Left to the builder, a gate's net got a root and leaf buffers
# of its own, two levels more than its unit's other flops. Each tree is
# balanced on its own, and cts_post.tcl levels the units.
set tree_nets [list [$tap_net getName]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[unit_gate [plain_name $inst]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
append ::env(CTS_ARGS) " -clk_nets [list $tree_nets]"
puts "cts_pre: tree built on [llength $tree_nets] nets"
