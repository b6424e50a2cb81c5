# ============================================================================
# scan_swap.tcl : plain flops replaced by their mux-D scan twins
# ============================================================================

# DFFHQNxN becomes SDFHxN of the same threshold voltage. The new cell keeps
# the name and the connections, and its scan enable joins scan_en. The scan
# inputs stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    error "scan_swap: scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} continue
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin of $master_name"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        odb::dbITerm_connect [$scan_inst findITerm $pin] $net
    }
    odb::dbITerm_connect [$scan_inst findITerm SE] $scan_enable_net
    incr swapped
}

# Any flop left without a scan twin would break a chain.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan_swap: $swapped flops replaced by scan flops"
