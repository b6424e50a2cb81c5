# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 8

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

source [file join [file dirname [info script]] clock_domain.tcl]

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# ---------------------------------------------------------------- flops in placement order
# The flops are cut by height into eight bands of equal count. Each chain
# runs east along the lower half of its band and back west along the upper
# half, so that it starts and ends near the scan ports at the west end.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[location $inst]]
    }
}
set flop_count [llength $flops]
set flops [lsort -real -index 2 $flops]

set order {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
    set band [lrange $flops $start [expr {$start + $size - 1}]]
    set half [expr {$size / 2}]
    set lower [lsort -real -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -real -decreasing -index 1 [lrange $band $half end]]
    foreach entry [concat $lower $upper] {
        lappend order [lindex $entry 0]
    }
    lappend sizes $size
    incr start $size
}

# ---------------------------------------------------------------- synchronizers
# A synchronizer's first stage is followed in its chain by its own second
# stage, whose D pin it already drives, so its output reaches no other flop.
foreach sync {u_clkrst.u_core_reset_sync u_clkrst.u_axi_reset_sync} {
    set first  [lsearch -exact [lmap inst $order {plain_name $inst}] "$sync.first_stage\$_DFF_P_"]
    set second [lsearch -exact [lmap inst $order {plain_name $inst}] "$sync.second_stage\$_DFF_P_"]
    if {$first < 0 || $second < 0} {
        error "scan_stitch: no flops of $sync"
    }
    set second_inst [lindex $order $second]
    set order [lreplace $order $second $second]
    if {$second < $first} { incr first -1 }
    set order [linsert $order [expr {$first + 1}] $second_inst]
}

# A chain boundary between the two stages moves one place earlier.
set boundary 0
foreach size [lrange $sizes 0 end-1] {
    incr boundary $size
    set last [plain_name [lindex $order [expr {$boundary - 1}]]]
    if {[string match "u_clkrst.u_*_reset_sync.first_stage*" $last]} {
        set moved [lindex $order [expr {$boundary - 2}]]
        set order [lreplace $order [expr {$boundary - 2}] [expr {$boundary - 2}]]
        set order [linsert $order $boundary $moved]
    }
}

# ---------------------------------------------------------------- stitching
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $name]
        $bterm connect $net
    }
    return $net
}

# An input port may already have a port buffer; the chain then starts behind it.
proc chain_input_net {name} {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isBlock] == 0 && [string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { return [$output getNet] }
            }
        }
    }
    return $net
}

# The scan output is tied low until stitching. Its driver, a port buffer or
# the tie itself, now takes the chain's last output, and what fed it goes.
proc drive_output {name net} {
    set port_net [port_net $name]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set dead_nets {}
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        lappend dead_nets [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        # A port without its own buffer gets one, and the net that it leaves
        # gives up the port's name, which would otherwise clash with the
        # port in a netlist written from the layout.
        set block [ord::get_db_block]
        lappend dead_nets $port_net
        set bterm [$block findBTerm $name]
        $bterm disconnect
        set index [string map {[ _ ] {}} $name]
        $port_net rename "${index}_tied"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${index}_buffer"]
        set driver_inst [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
        $buffer setLocation {*}[$driver_inst getLocation]
        $buffer setPlacementStatus PLACED
        set port_side [odb::dbNet_create $block $index]
        $port_side setSigType SIGNAL
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_side
        $bterm connect $port_side
    }
    while {[llength $dead_nets]} {
        set dead [lindex $dead_nets 0]
        set dead_nets [lrange $dead_nets 1 end]
        if {$dead eq "NULL" || [llength [$dead getBTerms]]} continue
        set loaded 0
        foreach iterm [$dead getITerms] {
            if {[$iterm isInputSignal]} { set loaded 1 }
        }
        if {$loaded} continue
        foreach iterm [$dead getITerms] {
            set inst [$iterm getInst]
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} { lappend dead_nets [$pin getNet] }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $dead
    }
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set latch_count 0
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $order $position [expr {$position + [lindex $sizes $chain] - 1}]]
    incr position [lindex $sizes $chain]

    set previous_net    [chain_input_net "scan_in\[$chain\]"]
    set previous_domain ""
    set previous_inst   ""
    foreach inst $members {
        set domain [clock_domain $inst]

        # A lockup latch, open while the launching clock is low, holds the
        # bit for half a cycle where the chain changes clock trees.
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latch_count"]
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [new_net "scan_lockup_${chain}_${latch_count}_q"]
            [$latch findITerm Q] connect $previous_net
            incr latch_count
        }

        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [new_net "[plain_name $inst]_scan_q"]
            [$inst findITerm QN] connect $previous_net
        }
        set previous_domain $domain
        set previous_inst   $inst
    }
    drive_output "scan_out\[$chain\]" $previous_net
}

global_connect

set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $chain_file "chains $chain_count flops $flop_count lockup_latches $latch_count"
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $order $position [expr {$position + [lindex $sizes $chain] - 1}]]
    incr position [lindex $sizes $chain]
    puts $chain_file "chain $chain length [llength $members] first [plain_name [lindex $members 0]] last [plain_name [lindex $members end]]"
}
close $chain_file
puts "scan_stitch: $flop_count flops in $chain_count chains of [join $sizes /], $latch_count lockup latches"

# ---------------------------------------------------------------- constraint check
# With the chains stitched every endpoint must be constrained.
with_output_to_variable setup_report { check_setup -unconstrained_endpoints }
if {[regexp {There are (\d+) unconstrained endpoints} $setup_report -> count] && $count > 0} {
    check_setup -verbose -unconstrained_endpoints
    error "scan_stitch: $count unconstrained endpoints"
}
