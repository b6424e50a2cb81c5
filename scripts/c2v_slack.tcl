# ============================================================================
# c2v_slack.tcl : slack of the C2V write stage at the slow corner
# ============================================================================

# Usage: SDC=FILE (LAYOUT_DEF=DEF [SPEF=FILE] | NETLIST=V) [C2V_REQUIRED=PS]
#        openroad -exit -no_init scripts/c2v_slack.tcl
# The paths run from the output registers of each CNU's elementary check
# steps (list entries, count and last cost) to its C2V write registers. The
# specification asks at least 350 ps of slack for them at SS on revision A's
# routed layout, for the revision B threshold logic; revision B's layout
# holds that logic and is checked against 0. Exits 1 below the requirement,
# or when no such path is found.
set required [expr {[info exists ::env(C2V_REQUIRED)] ? double($::env(C2V_REQUIRED)) : 350.0}]

# ---------------------------------------------------------------- design
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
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

# ---------------------------------------------------------------- paths of each CNU
set failed 0
set worst ""
set units 0
for {set unit 0} {$unit < 8} {incr unit} {
    set prefix "gen_cnu\[$unit\].u_cnu"
    set from [get_cells -quiet [list "$prefix.u_ecs_*.entry*" "$prefix.u_ecs_*.count*" "$prefix.u_ecs_*.last_cost*"]]
    set to   [get_cells -quiet "$prefix.message*"]
    if {![llength $from] && ![llength $to]} continue
    incr units
    if {![llength $from] || ![llength $to]} {
        puts "FAIL c2v_slack: CNU $unit has [llength $from] ECS output and [llength $to] C2V write registers"
        incr failed
        continue
    }

    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts "FAIL c2v_slack: CNU $unit, no path from its [llength $from] ECS output registers to its [llength $to] C2V write registers"
        incr failed
        continue
    }
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e12}]
    set start ""
    foreach pin [[$end path] pins] {
        if {$start eq "" && [string match */CLK [get_full_name $pin]]} { set start [get_full_name $pin] }
    }
    set line [format "CNU %d: worst slack %.1f ps at SS, %s to %s" $unit $slack $start [get_full_name [[$end path] pin]]]
    if {$slack < $required} {
        puts "FAIL c2v_slack: $line, under $required ps"
        incr failed
    } else {
        puts "PASS c2v_slack: $line"
    }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}

if {!$units} {
    puts "FAIL c2v_slack: no CNU found in $source"
    exit 1
}
puts [format "c2v_slack: %s, %d CNUs, worst %.1f ps, required %.0f ps, %d failed" $source $units $worst $required $failed]
if {$failed} { exit 1 }
