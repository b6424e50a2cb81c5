# ============================================================================
# slvt_share.tcl : share of SLVT cells in a gate netlist
# ============================================================================

# Usage: tclsh scripts/slvt_share.tcl NETLIST [LIMIT_PERCENT]
# Physical cells (taps, fill, decap) are not counted. The limit is the
# specification's 25% unless another is given.
set netlist [lindex $argv 0]
set limit   [expr {[llength $argv] > 1 ? [lindex $argv 1] : 25.0}]

set file [open $netlist]
set text [read $file]
close $file

set counts [dict create R 0 L 0 SL 0]
foreach {match cell flavour} [regexp -all -inline -line {^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(} $text] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "FAIL slvt_share: no ASAP7 cell found in $netlist"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set summary [format "%s: %d cells, SLVT %d (%.1f%%), LVT %d, RVT %d, limit %.1f%%" $netlist $total \
    [dict get $counts SL] $share [dict get $counts L] [dict get $counts R] $limit]
if {$share > $limit} {
    puts "FAIL slvt_share $summary"
    exit 1
}
puts "PASS slvt_share $summary"
