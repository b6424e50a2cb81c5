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

# ---------------------------------------------------------------- clock gates
source $::env(GCDEC_ROOT)/flow/clock_gates.tcl

# ---------------------------------------------------------------- clock wires
# The platform's clock wire estimate is a low-layer wire. The trunk runs on
# M6 and M7 and the branches mostly on M4 and M5, so the tree is sized for M5.
set_wire_rc -clock -layer M5
