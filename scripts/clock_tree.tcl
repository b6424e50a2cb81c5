# ============================================================================
# clock_tree.tcl : insertion delay, skew and port register spread
# ============================================================================

# Usage: CORNER=slow|fast|typical SDC=FILE MODE=NAME [LAYOUT_DEF=DEF [SPEF=FILE]]
#        [NETLIST=V] openroad -exit -no_init scripts/clock_tree.tcl
# Prints PASS or FAIL for each clock and SRAM and exits 1 on a failure. The
# limits are the specification's: insertion 350 ps (420 ps for clk_axi) with
# the late derate, skew 80 ps over all sinks with the SRAM clock pins, port
# registers within 30 ps of their clock's mean arrival, SRAMs clocked 40 to
# 60 ps before their I/O registers.
set corner $::env(CORNER)
set mode   $::env(MODE)
set insertion_limit [dict create clk 350.0 clk_axi 420.0]
set skew_limit 80.0
set port_limit 30.0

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
    read_def $::env(LAYOUT_DEF)
    set source $::env(LAYOUT_DEF)
} else {
    read_verilog $::env(NETLIST)
    link_design [file rootname [file tail $::env(NETLIST)]]
    set source $::env(NETLIST)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}
set_propagated_clock [all_clocks]


# ---------------------------------------------------------------- arrivals
# {clock {early late}} of the rising edge at a pin.
proc rise_arrivals {pin} {
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    set found {}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
        dict set found $clock [list $early $late]
    }
    return $found
}

proc is_macro {pin} {
    string match fakeram* [get_property [$pin instance] ref_name]
}

set failed 0
proc verdict {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failed
    }
}

# Registers on port paths: those that input ports reach and those that
# reach output ports, with the mode's case analysis. The clock port is left
# out.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} { lappend data_inputs $port }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    foreach clock_pin [get_pins -quiet -of_objects [$pin instance]] {
        if {[string match */CLK [get_full_name $clock_pin]]} {
            dict set port_registers [get_full_name $clock_pin] 1
        }
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    dict set port_registers [get_full_name $pin] 1
}

# A clock gate whose test enable is held at 1 passes no rising edge in the
# timer, which would hide every register behind it. The tree is the same in
# both states of scan_en, so the case analysis on it is taken off once the
# port registers of the mode are known.
if {[llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
}

# ---------------------------------------------------------------- each clock
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {![dict exists $insertion_limit $name]} continue
    set limit [dict get $insertion_limit $name]

    set nominal {}
    set register_nominal {}
    set latest 0.0
    foreach pin [all_registers -clock $name -clock_pins] {
        set arrivals [rise_arrivals $pin]
        if {![dict exists $arrivals $name]} continue
        lassign [dict get $arrivals $name] early late
        set middle [expr {($early + $late) / 2.0}]
        dict set nominal [get_full_name $pin] $middle
        set latest [expr {max($latest, $late)}]
        if {![is_macro $pin]} {
            dict set register_nominal [get_full_name $pin] $middle
        }
    }
    if {![dict size $register_nominal]} {
        verdict 0 "$mode $corner $name: no register clock pin reached"
        continue
    }

    set values [lsort -real [dict values $nominal]]
    set lowest  [lindex $values 0]
    set highest [lindex $values end]
    set register_values [dict values $register_nominal]
    set mean [expr {[tcl::mathop::+ {*}$register_values] / [llength $register_values]}]
    set first_pin [lindex [dict keys $nominal] [lsearch -exact [dict values $nominal] $lowest]]
    set last_pin  [lindex [dict keys $nominal] [lsearch -exact [dict values $nominal] $highest]]

    verdict [expr {$latest <= $limit}] [format "%s %s %s insertion: latest sink %.1f ps with the late derate, limit %.0f ps; %.1f ps without (%s)" \
        $mode $corner $name $latest $limit $highest $last_pin]
    verdict [expr {$highest - $lowest <= $skew_limit}] [format "%s %s %s skew: %.1f ps over %d sinks (earliest %.1f ps at %s), limit %.0f ps" \
        $mode $corner $name [expr {$highest - $lowest}] [dict size $nominal] $lowest $first_pin $skew_limit]

    set worst_gap 0.0
    set worst_pin ""
    set count 0
    dict for {pin middle} $register_nominal {
        if {![dict exists $port_registers $pin]} continue
        incr count
        set gap [expr {$middle - $mean}]
        if {abs($gap) > abs($worst_gap)} {
            set worst_gap $gap
            set worst_pin $pin
        }
    }
    verdict [expr {$count && abs($worst_gap) <= $port_limit}] [format "%s %s %s port registers: %d, the farthest %+.1f ps from the mean %.1f ps (%s), limit %.0f ps" \
        $mode $corner $name $count $worst_gap $mean $worst_pin $port_limit]
}

# ---------------------------------------------------------------- SRAM clock lead
# Each SRAM is clocked 40 to 60 ps at the slow corner before the mean of its
# I/O registers: those that feed its inputs and those that take its read
# data. At the fast corner the lead is printed and not judged.
set sram_count 0
foreach cell [get_cells -quiet *] {
    if {![string match fakeram* [get_property $cell ref_name]]} continue
    incr sram_count
    set clock_pin ""
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
        set pin_name [get_full_name $pin]
        if {[string match */clk $pin_name]} {
            set clock_pin $pin
        } elseif {[string match {*/rd_out*} $pin_name]} {
            lappend outputs $pin
        } else {
            lappend inputs $pin
        }
    }
    set io_pins {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[string match */CLK [get_full_name $pin]]} { lappend io_pins $pin }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        if {[$pin is_top_level_port]} continue
        foreach other [get_pins -quiet -of_objects [$pin instance]] {
            if {[string match */CLK [get_full_name $other]]} { lappend io_pins $other }
        }
    }
    set times {}
    foreach pin [lsort -unique $io_pins] {
        set arrivals [rise_arrivals $pin]
        dict for {clock pair} $arrivals { lappend times [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}] }
    }
    set arrivals [rise_arrivals $clock_pin]
    if {![llength $times] || ![dict size $arrivals]} {
        verdict 0 "$mode $corner SRAM [get_full_name $cell]: no I/O register or no clock reached"
        continue
    }
    lassign [lindex [dict values $arrivals] 0] early late
    set lead [expr {[tcl::mathop::+ {*}$times] / [llength $times] - ($early + $late) / 2.0}]
    set text [format "%s %s SRAM %s: clocked %.1f ps before its %d I/O registers" \
        $mode $corner [get_full_name $cell] $lead [llength $times]]
    if {$corner eq "slow"} {
        verdict [expr {$lead >= 40.0 && $lead <= 60.0}] "$text, window 40 to 60 ps"
    } else {
        puts "INFO $text"
    }
}

puts "clock_tree: $source, mode $mode, corner $corner, $sram_count SRAMs, $failed failed"
if {$failed} { exit 1 }
