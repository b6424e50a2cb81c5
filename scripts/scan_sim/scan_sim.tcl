# ============================================================================
# scan_sim.tcl : chain trace, shift run set-up and verdict
# ============================================================================

# Usage:
#   tclsh scan_sim.tcl prepare NETLIST FOLDER [SEED] [HOLD_AXI_PHASE]
#   tclsh scan_sim.tcl judge FOLDER SIM_STATUS [SECONDS]
#   tclsh scan_sim.tcl cut NETLIST FOLDER CHAIN

set script_dir [file dirname [file normalize [info script]]]
set root_dir   [file dirname [file dirname $script_dir]]
source [file join $script_dir scan_chains.tcl]

set chain_count 8

proc write_file {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# ---------------------------------------------------------------- cell models
# The kit ships RVT models only. Each model file is copied three times into
# the run folder, renamed for RVT, LVT and SLVT. The project's own clock gate
# model replaces the kit's ICGx1. Flop and latch outputs get 10 ps of delay,
# so that a flop behind a clock gate or a clock buffer never samples its
# neighbour's new value in the time step of the edge, whatever the
# simulator's event order.
proc derive_cell_models {folder} {
    global env
    if {![info exists env(FLOW_HOME)]} {
        error "FLOW_HOME is not set, so the kit's cell models cannot be found"
    }
    set kit_dir [file join $env(FLOW_HOME) platforms asap7 verilog stdcell]
    set sources [lsort [glob -nocomplain -directory $kit_dir asap7sc7p5t_*_RVT_*.v]]
    lappend sources [file join $kit_dir empty.v]
    if {[llength $sources] < 6} {
        error "cell models missing in $kit_dir"
    }
    file mkdir $folder
    set outputs {}
    foreach source $sources {
        set text [read_file $source]
        if {[string match *_SEQ_* [file tail $source]]} {
            set delayed [regsub -all {\n(\s*)buf \((QN?), } $text "\n\\1buf #(0.01) (\\2, " text]
            if {$delayed < 20} {
                error "only $delayed flop outputs found in [file tail $source]"
            }
        }
        foreach flavour {R L SL} {
            set copy [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$flavour"]
            if {$flavour eq "R"} {
                if {![regsub {\nmodule ICGx1_ASAP7_75t_R .*?endmodule\n} $copy "\n" copy] && [string match *_SEQ_* $source]} {
                    error "no ICGx1 model to replace in [file tail $source]"
                }
            }
            set target [file join $folder "[file rootname [file tail $source]]_$flavour.v"]
            write_file $target $copy
            lappend outputs $target
        }
    }
    return $outputs
}

# ---------------------------------------------------------------- prepare
proc prepare {netlist folder seed hold_axi_phase} {
    global chain_count cell_of root_dir
    file mkdir $folder
    set start [clock milliseconds]
    set instances [read_netlist $netlist]

    set all_flops {}
    foreach inst [array names cell_of] {
        if {[is_scan_flop $cell_of($inst)]} { lappend all_flops $inst }
    }

    set faults {}
    set notes {}
    set lines {}
    set report {}
    set plusargs [list +seed=$seed +hold_axi_phase=$hold_axi_phase]
    set chained [dict create]
    set lengths {}

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set trace [trace_chain $chain]
        set status [dict get $trace status]
        if {$status eq "complete"} {
            set members    [dict get $trace members]
            set flops      [dict get $trace flops]
            set inversions [dict get $trace inversions]
        } else {
            lappend faults "chain $chain trace: [dict get $trace message]"
            set back [trace_chain_back $chain]
            set members    [dict get $back members]
            set flops      [dict get $back flops]
            set inversions [dict get $back inversions]
            lappend faults "chain $chain trace: the last $flops flops reach scan_out\[$chain\] from [dict get $back start]"
        }

        set synchronizers {}
        set latches 0
        set crossings 0
        set bad_enables 0
        set previous ""
        set previous_tree ""
        set latch_between 0
        set position 0
        foreach member $members {
            lassign $member kind name
            set tree [clock_tree $name]
            if {$kind eq "latch"} {
                incr latches
                if {$previous_tree ne "" && $tree ne $previous_tree} {
                    lappend faults "chain $chain trace: lockup latch $name is on the $tree tree, the flop before it on $previous_tree"
                }
                set latch_between 1
                continue
            }
            incr position
            if {[dict exists $chained $name]} {
                lappend faults "chain $chain trace: $name is also in chain [dict get $chained $name]"
            }
            dict set chained $name $chain
            if {![scan_enable_ok [pin_net $name SE]]} { incr bad_enables }

            # A chain that changes clock trees needs a lockup latch there.
            if {$previous_tree ne "" && $tree ne $previous_tree} {
                incr crossings
                if {!$latch_between} {
                    lappend faults "chain $chain trace: [lindex $previous 1] ($previous_tree) feeds $name ($tree) without a lockup latch"
                }
            }

            # A synchronizer's first stage may feed only its own second stage.
            if {[regexp {^(.*)\.first_stage} [lindex $previous 1] -> sync]} {
                if {[string first "$sync.second_stage" $name] != 0 || $latch_between} {
                    lappend notes "chain $chain: synchronizer stage [lindex $previous 1] is followed by $name"
                } else {
                    lappend synchronizers "chain $chain: synchronizer [string trimleft $sync \\] at flops [expr {$position - 1}] and $position of $flops"
                }
            }
            set previous $member
            set previous_tree $tree
            set latch_between 0
        }
        if {[regexp {^(.*)\.first_stage} [lindex $previous 1]]} {
            lappend notes "chain $chain ends on synchronizer stage [lindex $previous 1]"
        }
        if {$bad_enables} {
            lappend faults "chain $chain trace: $bad_enables flops have a scan enable that is not scan_en through buffers"
        }
        if {$status eq "complete"} { lappend lengths $flops }

        set first [lindex $members 0 1]
        set last  [lindex $members end 1]
        lappend lines "chain $chain status $status flops $flops latches $latches inversions $inversions"
        lappend report [format "chain %d  %-9s  flops %5d  tree changes %3d  lockup latches %3d  inversions %5d  first %s  last %s" \
            $chain $status $flops $crossings $latches $inversions $first $last]
        set report [concat $report $synchronizers]
        lappend plusargs "+chain_length$chain=$flops" "+chain_invert$chain=[expr {$inversions % 2}]"

        set order_file [open [file join $folder chain_$chain.txt] w]
        foreach member $members { puts $order_file $member }
        close $order_file
    }

    set unchained [expr {[llength $all_flops] - [dict size $chained]}]
    if {$unchained > 0} {
        lappend faults "trace: $unchained of [llength $all_flops] scan flops are on no chain"
    }
    if {[llength $lengths] == $chain_count} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest  [tcl::mathfunc::max {*}$lengths]
        if {$longest - $shortest > 1} {
            lappend faults "trace: chains are not balanced within one flop ($shortest to $longest)"
        }
    }

    set elapsed [expr {([clock milliseconds] - $start) / 1000.0}]
    set summary "netlist $netlist instances $instances scan_flops [llength $all_flops] chained [dict size $chained] trace_seconds $elapsed"
    write_file [file join $folder trace.txt] [join [concat [list $summary] $lines [lmap fault $faults {string cat "fault " $fault}] [lmap note $notes {string cat "note " $note}]] \n]\n
    write_file [file join $folder chains.rpt] [join [concat [list $summary] $report $notes] \n]\n
    write_file [file join $folder plusargs] "[join $plusargs]\n"

    set models [derive_cell_models [file join $folder cells]]
    set files [list [file join $root_dir scripts scan_sim scan_shift_tb.sv] [file normalize $netlist]]
    foreach model [lsort [glob -directory [file join $root_dir models] *.sv]] { lappend files $model }
    set files [concat $files [lmap model $models {file normalize $model}]]
    write_file [file join $folder files.f] "[join $files \n]\n"

    puts "scan_sim: traced [dict size $chained] of [llength $all_flops] scan flops in $elapsed s"
    foreach line $report { puts "scan_sim: $line" }
}

# ---------------------------------------------------------------- judge
proc judge {folder sim_status seconds} {
    global chain_count
    set failures {}
    set passes {}

    set trace_path [file join $folder trace.txt]
    set log_path   [file join $folder sim.log]
    if {![file exists $trace_path]} {
        puts "FAIL scan_sim: no trace in $folder"
        exit 1
    }
    set traced [dict create]
    set faulty [dict create]
    foreach line [split [read_file $trace_path] \n] {
        if {[regexp {^chain (\d+) status (\S+) flops (\d+) latches (\d+) inversions (\d+)$} $line -> chain status flops latches inversions]} {
            dict set traced $chain [dict create status $status flops $flops latches $latches inversions $inversions]
        } elseif {[regexp {^fault (.*)$} $line -> fault]} {
            lappend failures $fault
            if {[regexp {^chain (\d+) } $fault -> chain]} { dict set faulty $chain 1 }
        } elseif {[regexp {^note (.*)$} $line -> note]} {
            puts "NOTE scan_sim: $note"
        }
    }

    set log [expr {[file exists $log_path] ? [read_file $log_path] : ""}]
    set shifted [dict create]
    foreach line [split $log \n] {
        if {[regexp {^scan_shift: chain (\d+) length (\d+) invert (\d+) known_after (-?\d+) compared (\d+) mismatches (\d+) unknown (\d+) first_error (-?\d+)$} \
                $line -> chain length invert known compared mismatches unknown first_error]} {
            dict set shifted $chain [dict create length $length invert $invert known $known compared $compared \
                mismatches $mismatches unknown $unknown first_error $first_error]
        }
    }
    set finished [regexp {(?n)^scan_shift: done cycles (\d+) time_ns (\d+)$} $log -> cycles time_ns]
    if {!$finished} {
        lappend failures "shift: the simulation did not finish (exit status $sim_status, see $log_path)"
    } elseif {$sim_status != 0} {
        lappend failures "shift: the simulator exited with status $sim_status (see $log_path)"
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {![dict exists $traced $chain]} {
            lappend failures "chain $chain trace: no result"
            continue
        }
        set trace [dict get $traced $chain]
        if {![dict exists $shifted $chain]} {
            if {$finished} { lappend failures "chain $chain shift: no result in the log" }
            continue
        }
        set shift [dict get $shifted $chain]
        set flops [dict get $trace flops]
        set known [dict get $shift known]
        set faults {}
        if {$known != $flops} {
            lappend faults "the output is known after $known edges, the chain has $flops flops"
        }
        if {[dict get $shift compared] <= $flops} {
            lappend faults "only [dict get $shift compared] bits compared"
        }
        if {[dict get $shift mismatches] || [dict get $shift unknown]} {
            lappend faults "[dict get $shift mismatches] wrong and [dict get $shift unknown] unknown of [dict get $shift compared] bits, first at edge [dict get $shift first_error]"
        }
        if {[llength $faults]} {
            lappend failures "chain $chain shift: [join $faults {, }]"
        } elseif {![dict exists $faulty $chain]} {
            set polarity [expr {[dict get $trace inversions] % 2 ? "inverted" : "true"}]
            lappend passes [format "chain %d: %d scan flops, %d lockup latches, output %s, %d bits compared" \
                $chain $flops [dict get $trace latches] $polarity [dict get $shift compared]]
        }
    }

    foreach pass $passes { puts "PASS scan_sim $pass" }
    foreach failure $failures { puts "FAIL scan_sim $failure" }
    set timing [expr {$finished ? "$cycles shift cycles, [expr {$time_ns / 1000.0}] us simulated" : "no simulation result"}]
    if {$seconds ne ""} { append timing ", $seconds s wall" }
    if {[llength $failures]} {
        puts "scan_sim: [llength $failures] faults, [llength $passes] of $chain_count chains passed ($timing)"
        exit 1
    }
    puts "scan_sim: all $chain_count chains passed ($timing)"
}

# ---------------------------------------------------------------- cut
# The scan input of the middle flop of a chain is left open. The flops in
# front of it then reach no output, and the rest shift in unknown values.
proc cut {netlist folder chain} {
    file mkdir $folder
    read_netlist $netlist
    set trace [trace_chain $chain]
    if {[dict get $trace status] ne "complete"} {
        error "chain $chain is already [dict get $trace status]: [dict get $trace message]"
    }
    set flops [lmap member [dict get $trace members] {
        if {[lindex $member 0] ne "flop"} continue
        lindex $member 1
    }]
    set position [expr {[llength $flops] / 2}]
    set victim [lindex $flops $position]

    set text [read_file $netlist]
    set escaped [expr {[string index $victim 0] eq "\\" ? "$victim " : $victim}]
    set start [string first " $escaped (" $text]
    if {$start < 0} { error "instance $victim not found in the text" }
    set end [string first ";" $text $start]
    set statement [string range $text $start $end]
    if {![regsub {\.SI\([^()]*\)} $statement {.SI()} opened]} {
        error "no SI connection on $victim"
    }
    set text [string replace $text $start $end $opened]
    set output [file join $folder gcdec_cut.v]
    write_file $output $text
    puts "scan_sim: chain $chain opened at the scan input of $victim, flop [expr {$position + 1}] of [llength $flops], in $output"
}

# ---------------------------------------------------------------- main
set command [lindex $argv 0]
switch -- $command {
    prepare {
        lassign [lrange $argv 1 end] netlist folder seed hold_axi_phase
        if {$seed eq ""} { set seed 1 }
        if {$hold_axi_phase eq ""} { set hold_axi_phase 0 }
        if {![file exists $netlist]} {
            puts "FAIL scan_sim: no netlist $netlist"
            exit 1
        }
        prepare $netlist $folder $seed $hold_axi_phase
    }
    judge {
        lassign [lrange $argv 1 end] folder sim_status seconds
        judge $folder $sim_status $seconds
    }
    cut {
        lassign [lrange $argv 1 end] netlist folder chain
        cut $netlist $folder $chain
    }
    default {
        puts "usage: tclsh scan_sim.tcl prepare|judge|cut ..."
        exit 2
    }
}
