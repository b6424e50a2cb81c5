# ============================================================================
# eco_revb_netlist.tcl : gate netlists, cell functions and cone signatures
# ============================================================================

namespace eval netlist {
    variable mask  [expr {(1 << 512) - 1}]
    variable random_values {}
    variable support_bits {}
    variable pass 0
}

proc netlist::read_file {path} {
    if {[string match *.gz $path]} {
        set file [open $path rb]
        zlib push gunzip $file
    } else {
        set file [open $path]
    }
    set text [read $file]
    close $file
    return $text
}

# A Verilog name without its escape: "\a.b[0] " becomes "a.b[0]".
proc netlist::plain {name} {
    string trim [string trimleft [string trim $name] \\]
}

# ---------------------------------------------------------------- cell functions
# Every output pin of a combinational cell gets a Tcl expression over its
# input pins. Cells with state, clock gates and macros get none, so they
# stop a cone.
proc netlist::read_functions {liberty_files} {
    define_assign
    variable functions
    variable inputs_of
    variable stateful
    variable output_pins
    foreach path $liberty_files {
        set cell ""
        set pin ""
        foreach line [split [read_file $path] \n] {
            if {[regexp {^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)} $line -> cell]} {
                set pin ""
                set inputs_of($cell) {}
            } elseif {$cell eq ""} {
                continue
            } elseif {[regexp {^\s*(ff|latch|statetable)\s*\(} $line]
                      || [regexp {clock_gating_integrated_cell} $line]} {
                set stateful($cell) 1
            } elseif {[regexp {^\s*pin\s*\(\s*"?([^\s")]+)"?\s*\)} $line -> pin]} {
            } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?input} $line]} {
                lappend inputs_of($cell) $pin
            } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?output} $line]} {
                set output_pins($cell,$pin) 1
            } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> text]} {
                if {[regexp {IQ|IQN} $text]} {
                    set stateful($cell) 1
                } else {
                    set functions($cell,$pin) "([to_expression $text]) & \$mask"
                }
            }
        }
    }
}

# Liberty's ! * + ^ become Tcl's ~ & | ^ over bit vectors.
proc netlist::define_assign {} {
    variable functions
    variable output_pins
    set functions(=,Y) "\$value(A) & \$mask"
    set output_pins(=,Y) 1
}

proc netlist::to_expression {text} {
    set out ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*+^]} $text] {
        switch -- $token {
            !       { append out "~" }
            *       { append out " & " }
            +       { append out " | " }
            ^       { append out " ^ " }
            (       { append out "(" }
            )       { append out ")" }
            0       { append out "0" }
            1       { append out "-1" }
            default { append out "\$value($token)" }
        }
    }
    return $out
}

proc netlist::combinational {cell} {
    variable functions
    variable stateful
    expr {![info exists stateful($cell)] && [llength [array names functions $cell,*]] > 0}
}

# ---------------------------------------------------------------- netlists
# A flat netlist is read into arrays under its tag: cell($tag,inst),
# pins($tag,inst) as {pin net ...}, driver($tag,net) as {inst pin},
# loads($tag,net), and the ports.
proc netlist::read_netlist {tag path} {
    variable cell
    variable pins
    variable driver
    variable loads
    variable instances
    variable input_ports
    variable output_ports
    set instances($tag) {}
    set input_ports($tag) {}
    set output_ports($tag) {}

    set text [read_file $path]
    regexp -indices {\n\s*wire\s} $text wires
    set header [string range $text 0 [lindex $wires 0]]
    foreach {- direction range names} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);} $header] {
        foreach name [split $names ,] {
            set name [plain $name]
            if {$range ne ""} {
                regexp {\[(\d+):(\d+)\]} $range -> high low
                set bits {}
                for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
            } else {
                set bits [list $name]
            }
            lappend ${direction}_ports($tag) {*}$bits
        }
    }
    foreach port $input_ports($tag) { set driver($tag,$port) [list "" $port] }

    # Statements end with a semicolon. The synthesis writes a pin connection
    # a line, and the router writes several.
    set statement ""
    set assigns 0
    foreach line [split [string range $text [string length $header] end] \n] {
        append statement " " $line
        if {[string index [string trimright $line] end] ne ";"} continue
        set statement [string trim $statement]
        if {[regexp {^assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |\S+)\s*;$} $statement -> target source]} {
            # An assign becomes a buffer.
            set name "assign[incr assigns]"
            set cell($tag,$name) "="
            lappend instances($tag) $name
            set pins($tag,$name) [list A [plain $source] Y [plain $target]]
        } elseif {[regexp {^([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*)\)\s*;$} $statement -> master name connections]
                  && $master ni {module input output wire inout}} {
            set name [plain $name]
            set cell($tag,$name) $master
            lappend instances($tag) $name
            set list {}
            foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $connections] {
                if {[string index $net 0] eq "\{"} {
                    # A bus, most significant bit first.
                    set bits [lreverse [split [string trim $net "{} "] ,]]
                    for {set bit 0} {$bit < [llength $bits]} {incr bit} {
                        lappend list "$pin\[$bit\]" [plain [lindex $bits $bit]]
                    }
                } elseif {$net ne ""} {
                    lappend list $pin [plain $net]
                }
            }
            set pins($tag,$name) $list
        }
        set statement ""
    }
    foreach name $instances($tag) {
        set master $cell($tag,$name)
        foreach {pin net} $pins($tag,$name) {
            if {[is_output $master $pin]} {
                set driver($tag,$net) [list $name $pin]
            } else {
                lappend loads($tag,$net) [list $name $pin]
            }
        }
    }
    foreach port $output_ports($tag) { lappend loads($tag,$port) [list "" $port] }
}

proc netlist::is_output {master pin} {
    variable output_pins
    regsub {\[\d+\]$} $pin {} base
    info exists output_pins($master,$base)
}

# ---------------------------------------------------------------- signatures
# A net's value over random inputs, one bit a vector. Ports, register and
# macro outputs draw random vectors by name, so that the same name gets the
# same vector in both netlists. The vectors come in eight blocks of 64 whose
# ones are sparse or dense in turn, so that a compare of a wide field with a
# constant is met too. Each name also gets one bit of a support set, and a
# net's support is the union over its cone.
proc netlist::uniform_block {} {
    expr {(int(rand() * 4294967296.0) << 32) | int(rand() * 4294967296.0)}
}

proc netlist::source_value {key} {
    variable random_values
    variable support_bits
    variable pass
    if {![dict exists $random_values $pass:$key]} {
        set value 0
        foreach {operator count} {| 1 & 2 & 3 & 5 | 2 | 3 | 5 & 1} {
            set block [uniform_block]
            for {set more 1} {$more < $count} {incr more} {
                set block [expr "\$block $operator [uniform_block]"]
            }
            set value [expr {($value << 64) | $block}]
        }
        dict set random_values $pass:$key $value
    }
    if {![dict exists $support_bits $key]} {
        dict set support_bits $key [expr {1 << [dict size $support_bits]}]
    }
    dict get $random_values $pass:$key
}

proc netlist::support {key} {
    variable support_bits
    source_value $key
    dict get $support_bits $key
}

proc netlist::net_value {tag net} {
    variable memo
    variable memo_support
    variable driver
    variable cell
    variable pins
    variable functions
    variable mask
    variable pass
    if {[info exists memo($pass,$tag,$net)]} { return $memo($pass,$tag,$net) }
    if {![info exists driver($tag,$net)]} {
        set key "open:$net"
    } else {
        lassign $driver($tag,$net) inst pin
        if {$inst eq ""} {
            set key "port:$pin"
        } elseif {![combinational $cell($tag,$inst)]} {
            set key "pin:$inst/$pin"
        } else {
            set key ""
        }
    }
    if {$key ne ""} {
        set result [source_value $key]
        set memo_support($tag,$net) [support $key]
    } else {
        set memo($pass,$tag,$net) [source_value "loop:$tag,$net"]
        set memo_support($tag,$net) 0
        array set value {}
        set reached 0
        foreach {input input_net} $pins($tag,$inst) {
            if {$input ne $pin && ![is_output $cell($tag,$inst) $input]} {
                set value($input) [net_value $tag $input_net]
                set reached [expr {$reached | $memo_support($tag,$input_net)}]
            }
        }
        set result [expr $functions($cell($tag,$inst),$pin)]
        set memo_support($tag,$net) $reached
    }
    set memo($pass,$tag,$net) $result
    return $result
}

# A match by value over the vectors above can be a coincidence where two
# functions differ in a rare case. A second, independent set of vectors
# confirms it.
proc netlist::second_value {tag net} {
    variable pass
    set pass 1
    set value [net_value $tag $net]
    set pass 0
    return $value
}

# Whether a cone holds a nearly constant net, such as a wide compare, below
# which random values tell two functions apart only by chance.
proc netlist::rare_cone {tag net} {
    variable rare
    variable driver
    variable cell
    variable pins
    if {[info exists rare($tag,$net)]} { return $rare($tag,$net) }
    set rare($tag,$net) 0
    set result 0
    if {[info exists driver($tag,$net)]} {
        lassign $driver($tag,$net) inst pin
        if {$inst ne "" && [combinational $cell($tag,$inst)]} {
            if {![informative [net_value $tag $net]]} {
                set result 1
            } else {
                foreach {input input_net} $pins($tag,$inst) {
                    if {$input ne $pin && ![is_output $cell($tag,$inst) $input] && [rare_cone $tag $input_net]} {
                        set result 1
                        break
                    }
                }
            }
        }
    }
    set rare($tag,$net) $result
    return $result
}

proc netlist::net_support {tag net} {
    variable memo_support
    net_value $tag $net
    return $memo_support($tag,$net)
}

# A value tells little when it is nearly constant over the vectors (a wide
# compare, say): then at least four of the eight blocks must hold a one and
# four a zero before two nets count as equal by value.
proc netlist::informative {value} {
    set ones 0
    set zeros 0
    set full [expr {(1 << 64) - 1}]
    for {set block 0} {$block < 8} {incr block} {
        set part [expr {($value >> (64 * $block)) & $full}]
        if {$part != 0} { incr ones }
        if {$part != $full} { incr zeros }
    }
    expr {$ones >= 4 && $zeros >= 4}
}

# A hash of a net's cone as written: cell kinds without size or threshold
# voltage, pins, and the names at its ports, registers and macros.
proc netlist::structure {tag net} {
    variable shape
    variable driver
    variable cell
    variable pins
    if {[info exists shape($tag,$net)]} { return $shape($tag,$net) }
    if {![info exists driver($tag,$net)]} {
        set text "open:$net"
    } else {
        lassign $driver($tag,$net) inst pin
        if {$inst eq ""} {
            set text "port:$pin"
        } elseif {![combinational $cell($tag,$inst)]} {
            set text "pin:$inst/$pin"
        } else {
            set shape($tag,$net) "loop"
            regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $cell($tag,$inst) {} kind
            set text "$kind.$pin"
            foreach {input input_net} [lsort -stride 2 -index 0 $pins($tag,$inst)] {
                if {![is_output $cell($tag,$inst) $input]} {
                    append text " $input=[structure $tag $input_net]"
                }
            }
        }
    }
    set shape($tag,$net) [format %08x%08x [zlib crc32 $text] [zlib adler32 $text]]
    return $shape($tag,$net)
}

# The nets and gates of a net's fan-in cone, back to ports, registers,
# clock gates and macros.
proc netlist::cone {tag nets} {
    variable driver
    variable cell
    variable pins
    set gates {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {![info exists driver($tag,$net)]} continue
        set inst [lindex $driver($tag,$net) 0]
        if {$inst eq "" || ![combinational $cell($tag,$inst)]} continue
        if {$inst ni $gates} { lappend gates $inst }
        foreach {pin input_net} $pins($tag,$inst) {
            if {![is_output $cell($tag,$inst) $pin]} { lappend nets $input_net }
        }
    }
    return $gates
}

# ---------------------------------------------------------------- end points
# Every input pin of a register, clock gate or macro, and every output port,
# keyed by instance/pin or port. The value is the net that feeds it.
proc netlist::end_points {tag} {
    variable instances
    variable cell
    variable pins
    variable output_ports
    set ends {}
    foreach inst $instances($tag) {
        set master $cell($tag,$inst)
        if {[combinational $master]} continue
        foreach {pin net} $pins($tag,$inst) {
            if {![is_output $master $pin]} { dict set ends "$inst/$pin" $net }
        }
    }
    foreach port $output_ports($tag) { dict set ends $port $port }
    return $ends
}

proc netlist::clock_pin {pin} {
    expr {$pin in {CLK clk}}
}
