# ============================================================================
# export_equiv.tcl : netlist without scan outputs, for the proof
# ============================================================================

# A layout database (DB), or a netlist (NETLIST) read with the flow's LEF
# files, which the flow's own run target provides.
if {[info exists env(NETLIST)]} {
    foreach lef [concat $env(TECH_LEF) $env(SC_LEF) $env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_verilog $env(NETLIST)
    link_design gcdec
} else {
    read_db $env(DB)
}

# The scan outputs have no counterpart in the RTL, so this copy drops them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $env(OUT).v
