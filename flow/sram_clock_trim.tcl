# ============================================================================
# sram_clock_trim.tcl : SRAM clock leads trimmed on the routed layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- targets
# The window is 40 to 60 ps at the slow corner. The trim aims at the low
# middle, since the SRAM pins are the earliest sinks of the clock and every
# picosecond of lead adds to the skew over all sinks.
set window_min 40.0
set window_max 60.0
set band_min   44.0
set band_max   52.0
set lead_aim   47.0
set skew_limit 80.0
set skew_cap   78.0
set max_rounds 3

proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

proc plain_name {name} { string map {\\ {}} $name }

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Middle of the early and late rising arrival at a pin, over every clock
# that reaches it, as the clock tree check takes it.
proc rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set values {}
    foreach {match early late} [regexp -all -inline {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
        lappend values [expr {($early + $late) / 2.0}]
    }
    if {![llength $values]} {
        error "sram_clock_trim: no rising clock arrival at [get_full_name $pin] in $corner"
    }
    mean $values
}

# The last number a report prints, over both corners.
proc reported {command} {
    with_output_to_variable text { eval $command }
    if {![regexp {(-?[\d.]+)\s*$} [string trim $text] -> value]} {
        error "sram_clock_trim: no figure in '$text'"
    }
    return $value
}

proc timing_summary {label} {
    set values [list [reported {report_worst_slack -max -digits 1}] [reported {report_tns -max -digits 1}] \
        [reported {report_worst_slack -min -digits 1}] [reported {report_tns -min -digits 1}]]
    puts [format "sram_clock_trim: %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label {*}$values]
    return $values
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# ---------------------------------------------------------------- SRAM rows
# Each SRAM's clock pin is fed by its own buffer and a chain of delay
# buffers, all named sram_clock_buffer_*, from a tap on the register tree.
# The chain is listed from the SRAM outwards.
proc sram_chain {sram} {
    set chain {}
    set net [[$sram findITerm clk] getNet]
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            error "sram_clock_trim: clock net [$net getName] of [$sram getName] has no driver"
        }
        set inst [$driver getInst]
        if {![string match sram_clock_buffer_* [$inst getName]]} break
        lappend chain $inst
        set net [[input_iterm $inst] getNet]
    }
    if {![llength $chain]} {
        error "sram_clock_trim: [$sram getName] has no clock buffer of its own"
    }
    return $chain
}

# I/O registers as the clock tree check finds them: those that start the
# paths into the SRAM's inputs and those that take its read data.
proc io_clock_pins {sram_name} {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $sram_name]] {
        set pin_name [get_full_name $pin]
        if {[string match */clk $pin_name]} {
            set clock_pin $pin
        } elseif {[string match {*/rd_out*} $pin_name]} {
            lappend outputs $pin
        } else {
            lappend inputs $pin
        }
    }
    set found {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[string match */CLK [get_full_name $pin]]} { lappend found $pin }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        if {[$pin is_top_level_port]} continue
        foreach other [get_pins -quiet -of_objects [$pin instance]] {
            if {[string match */CLK [get_full_name $other]]} { lappend found $other }
        }
    }
    list $clock_pin [lsort -unique $found]
}

set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [io_clock_pins [$inst getName]] clock_pin io_pins
    if {![llength $io_pins]} {
        error "sram_clock_trim: no I/O registers found for [$inst getName]"
    }
    dict set srams [$inst getName] [dict create clock_pin $clock_pin io_pins $io_pins]
}
puts "sram_clock_trim: [dict size $srams] SRAMs"

# ---------------------------------------------------------------- measurement
# Leads of every SRAM at both corners, and the earliest and latest sinks of
# clk at both corners with the SRAM pins left out, which bound how early an
# SRAM pin may be clocked.
proc measure {} {
    global srams
    foreach corner {slow fast} {
        set register_arrivals {}
        foreach pin [all_registers -clock clk -clock_pins] {
            if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
            lappend register_arrivals [rise_arrival $pin $corner]
        }
        set register_arrivals [lsort -real $register_arrivals]
        set ::earliest($corner) [lindex $register_arrivals 0]
        set ::latest($corner)   [lindex $register_arrivals end]
        set lowest $::earliest($corner)
        dict for {name row} $srams {
            set io_mean [mean [lmap pin [dict get $row io_pins] { rise_arrival $pin $corner }]]
            set arrival [rise_arrival [dict get $row clock_pin] $corner]
            dict set srams $name io_mean_$corner $io_mean
            dict set srams $name lead_$corner [expr {$io_mean - $arrival}]
            dict set srams $name arrival_$corner $arrival
            set lowest [expr {min($lowest, $arrival)}]
        }
        set ::skew($corner) [expr {$::latest($corner) - $lowest}]
    }
}

proc print_leads {label} {
    global srams
    dict for {name row} $srams {
        set chain [sram_chain [[ord::get_db_block] findInst $name]]
        puts [format "sram_clock_trim: %s %-46s lead %5.1f ps slow, %5.1f ps fast, buffers %s" $label \
            [plain_name $name] [dict get $row lead_slow] [dict get $row lead_fast] \
            [join [lmap inst $chain { [$inst getMaster] getName }] " "]]
    }
    foreach corner {slow fast} {
        puts [format "sram_clock_trim: %s clk %s, registers %.1f to %.1f ps, skew over all sinks %.1f ps" $label \
            $corner $::earliest($corner) $::latest($corner) $::skew($corner)]
    }
}

# ---------------------------------------------------------------- routed layout as built
extract
measure
print_leads before
lassign [timing_summary "before the trim"] setup_before - hold_before

# ---------------------------------------------------------------- trim
# Sizes and threshold voltages of the buffers that the trim can choose.
set buffer_masters {}
foreach flavour {R L SL} {
    foreach size {4f 6f 8 12f 16f 24} {
        lappend buffer_masters [$db findMaster BUFx${size}_ASAP7_75t_$flavour]
    }
}
set delay_master [$db findMaster BUFx8_ASAP7_75t_SL]

# Cost of a trial on the SRAM's lead at the slow corner. A lead outside the
# band, or an SRAM pin so early that it would stretch the skew over the cap
# at either corner, costs far more than any distance from the aim.
proc trial_cost {name} {
    global srams lead_aim band_min band_max skew_cap
    set row [dict get $srams $name]
    set slow [rise_arrival [dict get $row clock_pin] slow]
    set fast [rise_arrival [dict get $row clock_pin] fast]
    set lead [expr {[dict get $row io_mean_slow] - $slow}]
    set cost [expr {abs($lead - $lead_aim)}]
    if {$lead < $band_min || $lead > $band_max} {
        set cost [expr {$cost + 100.0}]
    }
    if {$::latest(slow) - $slow > $skew_cap || $::latest(fast) - $fast > $skew_cap} {
        set cost [expr {$cost + 1000.0}]
    }
    list $cost $lead
}

# Each buffer of the chain in turn takes the master of least cost, twice
# over the chain. A master that is not the present one must gain at least
# 0.5 ps, so that no buffer changes for nothing.
proc size_chain {name chain} {
    global buffer_masters
    set best [trial_cost $name]
    foreach pass {1 2} {
        foreach inst $chain {
            set kept [$inst getMaster]
            foreach master $buffer_masters {
                if {$master eq $kept} continue
                $inst swapMaster $master
                set trial [trial_cost $name]
                if {[lindex $trial 0] < [lindex $best 0] - 0.5} {
                    set best $trial
                    set kept $master
                }
            }
            $inst swapMaster $kept
        }
    }
    return $best
}

# A delay buffer leaves the chain at its tap end, and the next buffer's
# input goes back onto the tap net.
proc remove_delay {delay} {
    set tap [[input_iterm $delay] getNet]
    set net [[$delay findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $tap
        }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    return $tap
}

# A delay buffer joins the chain at its tap end, beside the buffer that it
# feeds.
proc add_delay {first name} {
    set block [ord::get_db_block]
    set first_input [input_iterm $first]
    set tap [$first_input getNet]
    set delay [odb::dbInst_create $block $::delay_master $name]
    lassign [$first getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    $first_input disconnect
    [$delay findITerm A] connect $tap
    [$delay findITerm Y] connect $net
    $first_input connect $net
    return $delay
}

proc chain_nets {chain} {
    set nets {}
    foreach inst $chain {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend nets $net }
        }
    }
    return $nets
}

# The footprint of a buffer is its place and width. A buffer whose footprint
# stays the same (a change of threshold voltage alone) keeps its wires.
proc footprint {inst} {
    list {*}[$inst getLocation] [[$inst getMaster] getWidth]
}

set round 0
set held {}
set violations 0
while {$round < $max_rounds} {
    # An SRAM is trimmed when its lead lies outside the band or its pin is
    # clocked so early that the skew passes the cap, unless an earlier round
    # found no better sizes for it.
    set outside {}
    dict for {name row} $srams {
        if {[dict exists $held $name]} continue
        set lead [dict get $row lead_slow]
        set early_slow [expr {$latest(slow) - [dict get $row arrival_slow] > $skew_cap}]
        set early_fast [expr {$latest(fast) - [dict get $row arrival_fast] > $skew_cap}]
        if {$lead < $band_min || $lead > $band_max || $early_slow || $early_fast} { lappend outside $name }
    }
    if {![llength $outside]} break
    incr round

    remove_fillers
    global_route -start_incremental
    set touched {}
    set rewired_nets {}
    set footprints {}
    foreach name $outside {
        set sram  [$block findInst $name]
        set chain [sram_chain $sram]
        set masters [lmap inst $chain { [$inst getMaster] getName }]
        foreach inst $chain {
            dict set footprints $inst [footprint $inst]
            $inst setDoNotTouch 0
        }
        set before [dict get $srams $name lead_slow]
        lassign [size_chain $name $chain] cost lead
        set change sized

        # Delay buffers go out while the lead stays short, and one comes in
        # while it stays long, each followed by a new sizing of the chain.
        while {$lead < $band_min && [llength $chain] > 1} {
            lappend rewired_nets [remove_delay [lindex $chain end]]
            set chain [lrange $chain 0 end-1]
            lassign [size_chain $name $chain] cost lead
            set change "delay buffer removed"
        }
        if {$lead > $band_max} {
            set index [regsub {^sram_clock_buffer_(\d+).*} [[lindex $chain 0] getName] {\1}]
            set delay [add_delay [lindex $chain end] "sram_clock_buffer_${index}_trim_$round"]
            lappend chain $delay
            lappend rewired_nets {*}[chain_nets [list $delay]]
            lassign [size_chain $name $chain] cost lead
            set change "delay buffer added"
        }
        foreach inst $chain { $inst setDoNotTouch 1 }

        set skew_lead [expr {[dict get $srams $name io_mean_slow] - $latest(slow) + $skew_cap}]
        if {$change eq "sized" && $masters eq [lmap inst $chain { [$inst getMaster] getName }]} {
            dict set held $name 1
            puts [format "sram_clock_trim: round %d held %-46s %5.1f ps, no better sizes (the skew cap allows %.1f ps)" \
                $round [plain_name $name] $before $skew_lead]
            continue
        }
        puts [format "sram_clock_trim: round %d trim %-46s %5.1f ps to %5.1f ps expected, %s" \
            $round [plain_name $name] $before $lead $change]
        lappend touched {*}$chain
    }

    # Only the trimmed buffers move in legalization.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $touched} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # The nets of every buffer that moved or changed width, and those that
    # a delay buffer left or joined, are routed again.
    foreach inst $touched {
        if {![dict exists $footprints $inst] || [dict get $footprints $inst] ne [footprint $inst]} {
            lappend rewired_nets {*}[chain_nets [list $inst]]
        }
    }
    foreach net [lsort -unique $rewired_nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    if {[llength $touched]} {
        set drc_report $::env(REPORTS_DIR)/5_5_sram_clock_trim_drc.rpt
        detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1
        set report [open $drc_report]
        set violations [regexp -all -line {^violation type} [read $report]]
        close $report
        puts "sram_clock_trim: round $round router violations $violations"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    extract
    measure
    print_leads "measured in round $round"
}

# ---------------------------------------------------------------- result
print_leads after
lassign [timing_summary "after the trim"] setup_after - hold_after

# No repair follows this stage, so a trim that leaves a new setup or hold
# miss fails it.
set failed 0
if {($setup_after < 0 && $setup_after < $setup_before) || ($hold_after < 0 && $hold_after < $hold_before)} {
    puts "sram_clock_trim: the trim left a setup or hold miss"
    incr failed
}
if {$violations} {
    puts "sram_clock_trim: $violations router violations left"
    incr failed
}
dict for {name row} $srams {
    set lead [dict get $row lead_slow]
    if {$lead < $window_min || $lead > $window_max} {
        puts [format "sram_clock_trim: %s lead %.1f ps outside %.0f to %.0f ps" [plain_name $name] $lead $window_min $window_max]
        incr failed
    }
}
foreach corner {slow fast} {
    if {$skew($corner) > $skew_limit} {
        puts [format "sram_clock_trim: skew %.1f ps at %s over %.0f ps" $skew($corner) $corner $skew_limit]
        incr failed
    }
}
if {$failed} {
    error "sram_clock_trim: $failed limits missed after $round rounds"
}
puts "sram_clock_trim: every lead inside $window_min to $window_max ps after $round rounds"

orfs_write_db $::env(RESULTS_DIR)/5_5_sram_clock_trim.odb
