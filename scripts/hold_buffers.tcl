# ============================================================================
# hold_buffers.tcl : hold repair buffers classed by end point
# ============================================================================

# Usage: SDC=FILE (LAYOUT_DEF=DEF [SPEF=FILE] | NETLIST=V) [CORNER=fast|slow]
#        [REPAIR_LOGS=DIR] [SAMPLE=N] openroad -exit -no_init scripts/hold_buffers.tcl
# Hold repair names its buffers hold<N>. Each one is classed by the end points
# of its fan-out cone. Where that cone reaches end points of several classes,
# the buffer is counted once, under the class of the end point of the worst
# hold path through it at CORNER, and it is also counted as mixed.
# REPAIR_LOGS names the flow's log folder, whose repair lines must add up to
# the buffers found. SAMPLE sets how many paths of each class are timed as
# they would be without their hold buffers. Exits 1 when an input is
# missing, when no buffer is found, when a buffer cannot be classed or when
# the count differs from the repair lines.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "fast"}]
set sample [expr {[info exists ::env(SAMPLE)] ? $::env(SAMPLE) : 0}]

proc fail {text} {
    puts "FAIL hold_buffers: $text"
    exit 1
}

# ---------------------------------------------------------------- inputs
if {![info exists ::env(SDC)] || ![file readable $::env(SDC)]} {
    fail "no readable SDC ([expr {[info exists ::env(SDC)] ? $::env(SDC) : {SDC unset}}])"
}
if {[info exists ::env(LAYOUT_DEF)]} {
    set source $::env(LAYOUT_DEF)
} elseif {[info exists ::env(NETLIST)]} {
    set source $::env(NETLIST)
} else {
    fail "neither LAYOUT_DEF nor NETLIST is set"
}
if {![file readable $source]} {
    fail "cannot read $source"
}
if {[info exists ::env(SPEF)] && ![file readable $::env(SPEF)]} {
    fail "cannot read $::env(SPEF)"
}
if {![dict exists {slow SS fast FF typical TT} $corner]} {
    fail "unknown corner '$corner'"
}

# ---------------------------------------------------------------- design
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
foreach flavour {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner_tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner_tag}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_32x46} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_32x46} {
    read_lef $platform/lef/$macro.lef
}

if {[info exists ::env(LAYOUT_DEF)]} {
    if {[catch {read_def $source} message]} { fail "read_def $source: $message" }
} else {
    if {[catch {read_verilog $source; link_design [file rootname [file tail $source]]} message]} {
        fail "read $source: $message"
    }
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} { fail "read_sdc $::env(SDC): $message" }
if {[info exists ::env(SPEF)]} {
    if {[catch {read_spef $::env(SPEF)} message]} { fail "read_spef $::env(SPEF): $message" }
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- end point classes
set unit_names {
    u_ingest       ingest
    u_row_decoder  {row decoder}
    u_vnu          VNU
    u_outer_ctrl   {outer controller}
    u_redecode     re-decode
    u_cwbuf        {codeword buffer}
    u_output       output
    u_csr          {register block}
    u_clkrst       {clock and reset}
}

proc plain {name} { string map {\\ {}} $name }

proc unit_of {instance_name} {
    set name [plain $instance_name]
    if {[regexp {^gen_cnu\[(\d+)\]\.} $name -> index]} { return "CNU $index" }
    foreach {prefix label} $::unit_names {
        if {[string match "$prefix.*" $name]} { return $label }
    }
    if {[string match spare_* $name]} { return "spare cells" }
    return ""
}

# The class of an end point pin, or "" where none fits.
proc class_of {pin} {
    if {[$pin is_top_level_port]} {
        if {[string match scan_out* [get_full_name $pin]]} { return "scan shift" }
        return "output ports"
    }
    set instance [$pin instance]
    set cell [get_property $instance ref_name]
    set port [get_property $pin lib_pin_name]
    set name [plain [get_full_name $instance]]
    if {[string match fakeram* $cell]} { return "SRAM inputs" }
    if {[string match scan_lockup_* $name]} { return "scan shift" }
    if {[string match SDF* $cell]} {
        if {$port eq "SI"} { return "scan shift" }
        if {$port eq "SE"} { return "scan enable" }
        if {$port eq "D"} {
            set unit [unit_of $name]
            return [expr {$unit eq "" ? "" : "functional: $unit"}]
        }
        return ""
    }
    if {[string match ICG* $cell]} {
        if {$port in {ENA SE}} { return "clock gate enables" }
        return ""
    }
    if {[string match DFF* $cell] || [string match DLL* $cell] || [string match DHL* $cell]} {
        if {$port eq "D"} {
            set unit [unit_of $name]
            return [expr {$unit eq "" ? "" : "functional: $unit"}]
        }
    }
    return ""
}

# ---------------------------------------------------------------- hold buffers
set names [lmap cell [get_cells -quiet hold*] { get_full_name $cell }]
set names [lsort -dictionary [lmap name $names { expr {[regexp {^hold\d+$} $name] ? $name : [continue]} }]]
set buffers [lmap name $names { get_cells $name }]
if {![llength $buffers]} {
    fail "no hold buffer (hold<N>) in $source"
}

proc output_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} { return $pin }
    }
    return ""
}

set counts {}
set mixed 0
set mixed_kinds {}
set unclassed {}
set members {}
foreach cell $buffers {
    set name [get_full_name $cell]
    set output [output_pin $cell]
    if {$output eq ""} {
        lappend unclassed "$name: no output pin"
        continue
    }
    set classes {}
    set unknown {}
    foreach end [get_fanout -from $output -endpoints_only -flat] {
        set class [class_of $end]
        if {$class eq ""} {
            lappend unknown [get_full_name $end]
        } else {
            dict set classes $class 1
        }
    }
    if {[llength $unknown]} {
        lappend unclassed "$name: end point [lindex $unknown 0] fits no class"
        continue
    }
    if {![dict size $classes]} {
        lappend unclassed "$name: reaches no end point"
        continue
    }
    if {[dict size $classes] == 1} {
        set class [lindex [dict keys $classes] 0]
    } else {
        set ends [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            lappend unclassed "$name: end points of [join [dict keys $classes] {, }] and no timed hold path"
            continue
        }
        set class [class_of [[[lindex $ends 0] path] pin]]
        if {$class eq ""} {
            lappend unclassed "$name: worst end point [get_full_name [[[lindex $ends 0] path] pin]] fits no class"
            continue
        }
        incr mixed
        dict incr mixed_kinds [join [lsort [dict keys $classes]] " + "]
    }
    dict incr counts $class
    dict lappend members $class $cell
}

if {[llength $unclassed]} {
    foreach line [lrange $unclassed 0 19] { puts "FAIL hold_buffers: $line" }
    puts "FAIL hold_buffers: [llength $unclassed] of [llength $buffers] buffers cannot be classed"
    exit 1
}

# ---------------------------------------------------------------- count against the repair lines
set logged ""
if {[info exists ::env(REPAIR_LOGS)] && $::env(REPAIR_LOGS) ne ""} {
    set logs [lsort [glob -nocomplain -directory $::env(REPAIR_LOGS) *.log]]
    if {![llength $logs]} { fail "no log in $::env(REPAIR_LOGS)" }
    set logged 0
    set stages {}
    foreach log $logs {
        set channel [open $log]
        set text [read $channel]
        close $channel
        foreach {match count} [regexp -all -inline {Inserted (\d+) hold buffers} $text] {
            incr logged $count
            lappend stages "[file rootname [file tail $log]] $count"
        }
    }
    if {$logged != [llength $buffers]} {
        fail "[llength $buffers] hold buffers in $source, but the repair lines add up to $logged ([join $stages {, }])"
    }
    puts "hold_buffers: repair lines [join $stages {, }], $logged in all"
}

# ---------------------------------------------------------------- sample paths
# The worst hold path through a buffer is timed again as it would be without
# the hold buffers on it: each one's delay, from its input to the pin that it
# drives, is taken off the slack. The removed buffers' load on the driver is
# left in, so the figure is an estimate. Skew is the capture clock's arrival
# less the launch clock's, after reconvergence pessimism, and is given for
# paths between registers only. Returns {slack without skew buffers leaf}
# in ps, leaf being 1 where both registers hang on the same clock net, or ""
# where the report cannot be read.
proc sample_path {cell} {
    sta::redirect_string_begin
    report_checks -through [output_pin $cell] -path_delay min -format full_clock_expanded -digits 2
    set text [sta::redirect_string_end]

    set clock_pins {}
    set leaves {}
    set buffer_delay 0.0
    set crpr 0.0
    set slack ""
    set in_buffer 0
    set previous ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(?:[\d.]+\s+)*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v] (\S+) \(} $line -> delay time pin]} {
            if {$in_buffer} {
                set buffer_delay [expr {$buffer_delay + $delay}]
                set in_buffer 0
            }
            if {[regexp {^hold\d+/Y$} $pin]} {
                set buffer_delay [expr {$buffer_delay + $delay}]
                set in_buffer 1
            }
            if {[regexp {/(CLK|clk)$} $pin] && ![string match *icg* $pin] && ![string match clkbuf* $pin]} {
                lappend clock_pins $time
                lappend leaves $previous
            }
            set previous $pin
        }
        regexp {(-?[\d.]+)\s+(?:-?[\d.]+)\s+clock reconvergence pessimism} $line -> crpr
        regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack
    }
    if {$slack eq "" || $buffer_delay == 0.0} { return "" }
    set skew ""
    set leaf ""
    if {[llength $clock_pins] == 2} {
        lassign $clock_pins launch capture
        set skew [expr {$capture + $crpr - $launch}]
        set leaf [expr {[lindex $leaves 0] eq [lindex $leaves 1]}]
    }
    return [list $slack [expr {$slack - $buffer_delay}] $skew $buffer_delay $leaf]
}

proc spread {values} {
    set values [lsort -real [lmap value $values { expr {$value eq "" ? [continue] : $value} }]]
    set count [llength $values]
    if {!$count} { return "none" }
    format "%.1f / %.1f / %.1f" [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end]
}

# ---------------------------------------------------------------- result
# One line a class: buffers, share, and for the sampled paths the least,
# median and largest slack, slack without the buffers, skew and buffer delay.
set total [llength $buffers]
set unread 0
foreach class [lsort -dictionary [dict keys $counts]] {
    set count [dict get $counts $class]
    set line [format "hold_buffers: %-34s %5d  %5.1f%%" $class $count [expr {100.0 * $count / $total}]]
    if {$sample > 0} {
        set cells [dict get $members $class]
        set step [expr {max(1, [llength $cells] / $sample)}]
        set rows {}
        for {set index 0} {$index < [llength $cells] && [llength $rows] < $sample} {incr index $step} {
            set row [sample_path [lindex $cells $index]]
            if {$row eq ""} {
                puts "FAIL hold_buffers: the hold path through [get_full_name [lindex $cells $index]] cannot be read"
                incr unread
                continue
            }
            lappend rows $row
        }
        set shared [llength [lmap row $rows { expr {[lindex $row 4] eq "1" ? 1 : [continue]} }]]
        set between [llength [lmap row $rows { expr {[lindex $row 4] ne "" ? 1 : [continue]} }]]
        append line [format "  %d paths: slack %s, without %s, skew %s, buffers %s ps, %d of %d on one clock net" \
            [llength $rows] [spread [lmap row $rows { lindex $row 0 }]] [spread [lmap row $rows { lindex $row 1 }]] \
            [spread [lmap row $rows { lindex $row 2 }]] [spread [lmap row $rows { lindex $row 3 }]] $shared $between]
    }
    puts $line
}
foreach kind [lsort [dict keys $mixed_kinds]] {
    puts [format "hold_buffers: mixed %-52s %5d" $kind [dict get $mixed_kinds $kind]]
}
puts [format "hold_buffers: %s, %s corner, %d hold buffers in %d classes, %d of them mixed and counted by their worst path" \
    $source $corner $total [dict size $counts] $mixed]
if {$unread} {
    puts "FAIL hold_buffers: $unread sampled paths cannot be read"
    exit 1
}
