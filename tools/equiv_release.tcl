# ============================================================================
# equiv_release.tcl : job file of the release comparison
# ============================================================================

# Arguments: the proof folder, the top, the clocks, the resets as NAME=VALUE,
# the reset length in cycles, the wall budget in seconds, then the Liberty
# files. Paths are relative to the proof folder, which the checker runs in.
lassign $argv folder top clocks resets reset_cycles budget
set libraries [lrange $argv 6 end]

# An x of the reference (such as a read past the end of an array) may take
# any value in the netlist.
set file [open $folder/in/ref.findings]
set findings [read $file]
close $file
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case) } $findings]} {
    set golden_x dont_care
}

set reset_map [lmap reset $resets { string map {= {: }} $reset }]

puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[join [lmap lib $libraries { format '%s' $lib }] {, }]\]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: \[[join [lmap clock $clocks { format '%s' $clock }] {, }]\]"
puts "constants: {scan_en: 0}"
puts "reset: {[join $reset_map {, }]}"
puts "reset_cycles: $reset_cycles"
puts "control_rule: off"

# Release 1.0 loads its registers through enable multiplexers, and release
# 1.1 through register-group clock gates, so each gate stands for the enable
# of the flops behind it.
puts "clock_gates: as_enables"
puts "hints: \['in/stages'\]"
puts "budget_wall_s: $budget"
puts "threads: [expr {[info exists ::env(EQUIV_THREADS)] ? $::env(EQUIV_THREADS) : 6}]"
puts "report_json: 'equiv.json'"
