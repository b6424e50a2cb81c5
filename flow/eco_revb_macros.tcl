# ============================================================================
# eco_revb_macros.tcl : macro places of revision B against revision A
# ============================================================================

# Usage: tclsh eco_revb_macros.tcl START_DEF FINAL_DEF
# Every macro of the start must sit in the final DEF under the same name,
# at the same place and orientation, and no macro may be added.
lassign $argv start_def final_def

proc macro_places {path} {
    set places {}
    set file [open $path]
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp {^COMPONENTS \d+ ;} $line]} { set inside 1; continue }
        if {!$inside} continue
        if {[string match "END COMPONENTS*" $line]} break
        if {[regexp {^\s*-\s+(\S+)\s+(fakeram\S*)\s+\+\s+(FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
                $line -> name master status x y orientation]} {
            dict set places $name "$master at $x $y $orientation"
        }
    }
    close $file
    return $places
}

set before [macro_places $start_def]
set after  [macro_places $final_def]
if {![dict size $before]} {
    puts "FAIL eco_macros: no macro found in $start_def"
    exit 1
}

set faults {}
dict for {name place} $before {
    if {![dict exists $after $name]} {
        lappend faults "$name is gone"
    } elseif {[dict get $after $name] ne $place} {
        lappend faults "$name was $place, is [dict get $after $name]"
    }
}
dict for {name place} $after {
    if {![dict exists $before $name]} { lappend faults "$name is new" }
}

foreach fault $faults { puts "FAIL eco_macros: $fault" }
if {[llength $faults]} { exit 1 }
puts "PASS eco_macros: [dict size $before] macros at their places of revision A"
