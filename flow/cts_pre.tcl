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

# ---------------------------------------------------------------- tree nets
# The tree is built on the root clock and on the unit gates' outputs only. A
# group gate and its copies then drive their flops directly, in place of a
# leaf buffer. Left to the builder, a gate's net got a root and leaf buffers
# of its own, two levels more than its unit's other flops. Each tree is
# balanced on its own, and cts_post.tcl levels the units.
set tree_nets [list [[[$block findBTerm clk] getNet] getName]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[unit_gate [plain_name $inst]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
append ::env(CTS_ARGS) " -clk_nets [list $tree_nets]"
puts "cts_pre: tree built on [llength $tree_nets] nets"
