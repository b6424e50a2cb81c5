# ============================================================================
# scan_chains.tcl : scan chain tracing through a gate netlist
# ============================================================================

# Escaped names keep their backslash and lose the closing space, so that
# "\a[0]" and bit 0 of bus "a" stay apart.
proc net_name {text} {
    string trim $text
}

# ---------------------------------------------------------------- netlist
proc read_netlist {path} {
    global cell_of pins_of nets_pins assign_to assign_from clock_tree_cache scan_enable_cache
    array unset clock_tree_cache
    array unset scan_enable_cache
    array unset cell_of
    array unset pins_of
    array unset nets_pins
    array unset assign_to
    array unset assign_from

    set file [open $path]
    set text [read $file]
    close $file
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text

    set modules [regexp -all {(?n)^\s*module\s} $text]
    if {$modules != 1} {
        error "$path holds $modules modules, expected one flat module"
    }

    set count 0
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        set keyword [lindex [split $statement " \t\n("] 0]
        switch -- $keyword {
            module - input - output - inout - wire - endmodule {
                continue
            }
            assign {
                if {![regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
                    error "unparsed assignment: $statement"
                }
                set target [net_name $target]
                set source [net_name $source]
                lappend assign_to($source) $target
                set assign_from($target) $source
                continue
            }
        }
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master inst body]} {
            error "unparsed statement: [string range $statement 0 120]"
        }
        set inst [net_name $inst]
        set cell_of($inst) $master
        set pins {}
        foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
            set net [net_name $net]
            if {$net eq ""} continue
            lappend pins $pin $net
            lappend nets_pins($net) [list $inst $pin]
        }
        set pins_of($inst) $pins
        incr count
    }
    return $count
}

proc pin_net {inst pin} {
    global pins_of
    foreach {name net} $pins_of($inst) {
        if {$name eq $pin} { return $net }
    }
    return ""
}

# ---------------------------------------------------------------- cell kinds
proc is_scan_flop {master} { regexp {^SDF[HL]x\w*_ASAP7_75t_(R|L|SL)$} $master }
proc is_latch {master}     { regexp {^DLLx\w*_ASAP7_75t_(R|L|SL)$} $master }

# Buffers pass a chain on, inverters pass it on inverted.
proc repeater_kind {master} {
    if {[regexp {^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$} $master]} { return buffer }
    if {[regexp {^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$} $master]} { return inverter }
    return ""
}

# ---------------------------------------------------------------- forward step
# Every scan input reached from a net through repeaters and assignments,
# as {kind name inversions}: kind is flop, latch or port.
proc scan_loads {net} {
    global cell_of nets_pins assign_to
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create $net 1]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current inversions
        set queue [lrange $queue 1 end]

        if {[regexp {^scan_out\[\d+\]$} $current]} {
            lappend found [list port $current $inversions]
        }
        set next {}
        if {[info exists assign_to($current)]} {
            foreach target $assign_to($current) { lappend next [list $target $inversions] }
        }
        if {[info exists nets_pins($current)]} {
            foreach entry $nets_pins($current) {
                lassign $entry inst pin
                set master $cell_of($inst)
                if {$pin eq "SI" && [is_scan_flop $master]} {
                    lappend found [list flop $inst $inversions]
                } elseif {$pin eq "D" && [is_latch $master]} {
                    lappend found [list latch $inst $inversions]
                } elseif {$pin eq "A" && [set kind [repeater_kind $master]] ne ""} {
                    set output [pin_net $inst Y]
                    if {$output ne ""} {
                        lappend next [list $output [expr {$inversions + ($kind eq "inverter")}]]
                    }
                }
            }
        }
        foreach item $next {
            set name [lindex $item 0]
            if {![dict exists $seen $name]} {
                dict set seen $name 1
                lappend queue $item
            }
        }
    }
    return $found
}

# ---------------------------------------------------------------- backward step
# The driver of a net behind repeaters and assignments, as
# {kind name inversions}: kind is flop, latch, port or none.
proc scan_driver {net} {
    global cell_of nets_pins assign_from
    set inversions 0
    for {set depth 0} {$depth < 1000} {incr depth} {
        if {[regexp {^scan_in\[\d+\]$} $net]} {
            return [list port $net $inversions]
        }
        if {[info exists assign_from($net)]} {
            set net $assign_from($net)
            continue
        }
        set stepped 0
        if {[info exists nets_pins($net)]} {
            foreach entry $nets_pins($net) {
                lassign $entry inst pin
                set master $cell_of($inst)
                if {$pin eq "QN" && [is_scan_flop $master]} {
                    return [list flop $inst $inversions]
                }
                if {$pin eq "Q" && [is_latch $master]} {
                    return [list latch $inst $inversions]
                }
                if {$pin eq "Y" && [set kind [repeater_kind $master]] ne ""} {
                    incr inversions [expr {$kind eq "inverter"}]
                    set net [pin_net $inst A]
                    set stepped 1
                    break
                }
            }
        }
        if {!$stepped} {
            return [list none $net $inversions]
        }
    }
    return [list none $net $inversions]
}

# The scan enable of a flop must come from port scan_en through repeaters,
# without inversion.
proc scan_enable_ok {net} {
    global scan_enable_cache
    if {[info exists scan_enable_cache($net)]} { return $scan_enable_cache($net) }
    global cell_of nets_pins assign_from
    set start $net
    set inversions 0
    set result 0
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "scan_en"} {
            set result [expr {$inversions % 2 == 0}]
            break
        }
        if {[info exists assign_from($net)]} {
            set net $assign_from($net)
            continue
        }
        set driver ""
        if {[info exists nets_pins($net)]} {
            foreach entry $nets_pins($net) {
                lassign $entry inst pin
                if {$pin eq "Y" && [repeater_kind $cell_of($inst)] ne ""} { set driver $inst }
            }
        }
        if {$driver eq ""} break
        incr inversions [expr {[repeater_kind $cell_of($driver)] eq "inverter"}]
        set net [pin_net $driver A]
    }
    set scan_enable_cache($start) $result
    return $result
}

# ---------------------------------------------------------------- clock trees
# The clock tree of a flop or latch: clk_axi when its clock comes from the
# divided clock's gate through repeaters, else clk.
proc clock_tree {inst} {
    global cell_of nets_pins assign_from clock_tree_cache
    set net [pin_net $inst CLK]
    if {[info exists clock_tree_cache($net)]} { return $clock_tree_cache($net) }
    set start $net
    set tree clk
    for {set depth 0} {$depth < 100 && $net ne ""} {incr depth} {
        if {[info exists assign_from($net)]} {
            set net $assign_from($net)
            continue
        }
        set driver ""
        if {[info exists nets_pins($net)]} {
            foreach entry $nets_pins($net) {
                lassign $entry name pin
                if {$pin in {Y GCLK}} { set driver $name }
            }
        }
        if {$driver eq ""} break
        if {[string match ICG* $cell_of($driver)]} {
            if {[string first "u_clkrst.u_axi_clock_gate." [string trimleft $driver \\]] == 0} {
                set tree clk_axi
                break
            }
            # A register-group gate sits below a unit gate or the AXI gate:
            # its own clock input decides the tree.
            set net [pin_net $driver CLK]
            continue
        }
        set net [pin_net $driver A]
    }
    set clock_tree_cache($start) $tree
    return $tree
}

# ---------------------------------------------------------------- chains
# Forward trace of chain k from scan_in[k]. The result is a dict with
# status (complete, broken, forked, looped, misrouted), the members as
# {kind name} in shift order, the flop count, the inversion count and a
# message for any fault.
proc trace_chain {chain} {
    set members {}
    set flops 0
    set inversions 0
    set visited [dict create]
    set net "scan_in\[$chain\]"
    set message ""
    set status complete

    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            set status  broken
            set where [expr {[llength $members] ? [lindex $members end 1] : "scan_in\[$chain\]"}]
            set message "net $net after $where reaches no scan input"
            break
        }
        if {[llength $loads] > 1} {
            set status  forked
            set message "net $net reaches [llength $loads] scan inputs: [lmap load $loads {lindex $load 1}]"
            break
        }
        lassign [lindex $loads 0] kind name steps
        incr inversions $steps
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} {
                set status  misrouted
                set message "chain ends at $name"
            }
            break
        }
        if {[dict exists $visited $name]} {
            set status  looped
            set message "$name is reached twice"
            break
        }
        dict set visited $name 1
        lappend members [list $kind $name]
        if {$kind eq "flop"} {
            incr flops
            incr inversions
            set net [pin_net $name QN]
        } else {
            set net [pin_net $name Q]
        }
        if {$net eq ""} {
            set status  broken
            set message "$name has no output net"
            break
        }
    }
    dict create status $status members $members flops $flops inversions $inversions message $message
}

# Backward trace of chain k from scan_out[k] to scan_in[k] or to the first
# undriven scan input. It gives the part of a broken chain that still reaches
# the output.
proc trace_chain_back {chain} {
    set members {}
    set flops 0
    set inversions 0
    set visited [dict create]
    set net "scan_out\[$chain\]"
    set start ""
    while 1 {
        lassign [scan_driver $net] kind name steps
        incr inversions $steps
        if {$kind eq "port" || $kind eq "none"} {
            set start $name
            break
        }
        if {[dict exists $visited $name]} {
            set start $name
            break
        }
        dict set visited $name 1
        set members [linsert $members 0 [list $kind $name]]
        if {$kind eq "flop"} {
            incr flops
            incr inversions
            set net [pin_net $name SI]
        } else {
            set net [pin_net $name D]
        }
        if {$net eq ""} {
            set start "$name (open scan input)"
            break
        }
    }
    dict create members $members flops $flops inversions $inversions start $start
}
