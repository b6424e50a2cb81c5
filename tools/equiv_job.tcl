# ============================================================================
# equiv_job.tcl : job file of the equivalence check
# ============================================================================

# Arguments: the proof folder, then the Liberty files. Paths are relative to
# the proof folder, which the checker runs in.
set folder    [lindex $argv 0]
set libraries [lrange $argv 1 end]

# Where the reference holds x (such as reads past the end of an array), the
# netlist may take any value there, so such an x becomes a don't-care.
set file [open $folder/in/ref.findings]
set findings [read $file]
close $file
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case) } $findings]} {
    set golden_x dont_care
}

puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/placed.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: 'gcdec'"
puts "verilog_design2_top: 'gcdec'"
puts "liberty_files: \[[join [lmap lib $libraries { format '%s' $lib }] {, }]\]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: \['clk'\]"
puts "constants: {scan_en: 0}"

# A netlist whose registers pair with the reference only from a reset on
# (revision B's routed netlist) names the resets and their length.
if {[info exists ::env(EQUIV_RESET)]} {
    puts "reset: {[join [lmap reset $::env(EQUIV_RESET) { string map {= {: }} $reset }] {, }]}"
    puts "reset_cycles: $::env(EQUIV_RESET_CYCLES)"
}
puts "control_rule: off"
puts "hints: \['in/stages'\]"
puts "budget_wall_s: 1500"
puts "threads: [expr {[info exists ::env(EQUIV_THREADS)] ? $::env(EQUIV_THREADS) : 6}]"
puts "report_json: 'equiv.json'"
