# ============================================================================
# export.tcl : placed database to DEF and netlist
# ============================================================================

read_db $env(DB)
write_def $env(OUT).def
write_verilog -remove_cells {TAPCELL*} $env(OUT).v
