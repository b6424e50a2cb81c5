# ============================================================================
# equiv_release_wrap.tcl : unit wrapper for the release comparison
# ============================================================================

# Arguments: the side (golden or candidate), gated or free, the unit's
# source file, then parameter values as NAME=VALUE. Both sides get a wrapper
# of one name, so that the tops and the instance paths agree.
lassign $argv side clocking source
set overrides [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

# ---------------------------------------------------------------- header
if {![regexp -lineanchor {^module\s+(\w+)(.*?)^\);} $text -> unit header]} {
    puts stderr "equiv_release_wrap: no module header in $source"
    exit 1
}

set parameters {}
foreach override $overrides {
    lassign [split $override =] name value
    if {![regsub "(parameter\\s+int\\s+$name\\s*=\\s*)\\d+" $header "\\1$value" header]} {
        puts stderr "equiv_release_wrap: $unit has no parameter $name"
        exit 1
    }
    lappend parameters ".$name\($name\)"
}

# The release 1.0 units have no scan enable. The wrapper adds it, unread, so
# that both sides have the same ports and the job can hold it at 0.
set has_scan_en [regexp {input\s+logic\s+scan_en\M} $header]
if {$side eq "golden" && !$has_scan_en} {
    regsub -line {^(\s*)(input|output)} $header "\\1input  logic scan_en,\n\\1\\2" header
}

# A gated unit runs behind the unit clock gate of the top level, fed by the
# unit's own clock request. Release 1.1 moved the CNU gate into the unit, so
# there only the release 1.0 side gets it.
set unit_gate [expr {$clocking eq "gated" && !($side eq "candidate" && $unit eq "gcdec_cnu")}]

# ---------------------------------------------------------------- wrapper
puts "module ${unit}_release$header);"
puts ""
set instance_parameters [expr {[llength $parameters] ? " #([join $parameters {, }])" : ""}]
if {$unit_gate} {
    puts "  logic unit_clk;"
    puts ""
    puts "  gcdec_clock_gate u_gate_unit (.clk(clk), .enable(clock_enable), .test_enable(scan_en), .gated_clk(unit_clk));"
    puts ""
    puts "  $unit$instance_parameters u_unit (.*, .clk(unit_clk));"
} else {
    puts "  $unit$instance_parameters u_unit (.*);"
}
puts ""
puts "endmodule"
