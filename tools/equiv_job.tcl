# ============================================================================
# equiv_job.tcl : job file of the equivalence check
# ============================================================================

# Arguments: the proof folder, then the Liberty files. Paths are relative to
# the proof folder, which the checker runs in.
set folder    [lindex $argv 0]
set libraries [lrange $argv 1 end]

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# The golden is the reference written from the RTL unless another netlist
# is named, such as the synthesized netlist for a proof of the layout.
set golden    [setting EQUIV_GOLDEN in/ref.v]
set candidate [setting EQUIV_CANDIDATE in/placed.v]
set hints     [setting EQUIV_HINTS in/stages]

# Where the reference holds x (such as reads past the end of an array), the
# netlist may take any value there, so such an x becomes a don't-care.
set golden_x free
if {$golden eq "in/ref.v"} {
    set file [open $folder/in/ref.findings]
    set findings [read $file]
    close $file
    if {[regexp -line {^(x|undriven|full_case|parallel_case) } $findings]} {
        set golden_x dont_care
    }
}

puts "input_paths:"
puts "  - \['$golden', 'in/ref.v.boxes'\]"
puts "  - \['$candidate', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: 'gcdec'"
puts "verilog_design2_top: 'gcdec'"
puts "liberty_files: \[[join [lmap lib $libraries { format '%s' $lib }] {, }]\]"
# Registers compared one to one (a netlist against the same netlist with a
# patch written in) take the strict mode that pairing implies; otherwise
# each power-up of the candidate has to act as one of the golden.
if {[setting EQUIV_REGISTERS free] eq "paired"} {
    puts "registers: paired"
} else {
    puts "mode: replace"
}
puts "golden_x: $golden_x"
if {$golden eq "in/ref.v"} {
    puts "coarse_cells: true"
}
puts "clock: \['clk'\]"
puts "constants: {scan_en: 0}"

# A netlist whose registers pair with the golden only from a reset on
# (revision B's routed netlist) names the resets and their length.
if {[info exists ::env(EQUIV_RESET)]} {
    puts "reset: {[join [lmap reset $::env(EQUIV_RESET) { string map {= {: }} $reset }] {, }]}"
    puts "reset_cycles: $::env(EQUIV_RESET_CYCLES)"
}

# The clock tree stage copies group clock gates whose flops spread, so a
# routed netlist holds several copies of one gate of the golden.
if {[setting EQUIV_CLONED_GATES refuse] eq "allow"} {
    puts "cloned_gates: allow"
}
# A library clock gate of one netlist may stand for the enable logic of
# the other, as where a patch gives a new flop a logic enable on a free
# clock and synthesis of the patched RTL gives it a gated clock.
if {[setting EQUIV_CLOCK_GATES as_cells] eq "as_enables"} {
    puts "clock_gates: as_enables"
}
puts "control_rule: off"
if {$hints ne ""} {
    puts "hints: \['$hints'\]"
}
puts "budget_wall_s: [setting EQUIV_BUDGET 1500]"
puts "threads: [setting EQUIV_THREADS 6]"
puts "report_json: 'equiv.json'"
