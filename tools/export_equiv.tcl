# ============================================================================
# export_equiv.tcl : placed netlist without scan outputs, for the proof
# ============================================================================

# The scan outputs have no counterpart in the RTL, so this copy drops them.
read_db $env(DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $env(OUT).v
