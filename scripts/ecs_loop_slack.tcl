# ============================================================================
# ecs_loop_slack.tcl : slack of the ECS loops on the routed layout
# ============================================================================

# Usage: SDC=FILE LAYOUT_DEF=DEF SPEF=FILE openroad -exit -no_init scripts/ecs_loop_slack.tcl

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

# ---------------------------------------------------------------- loop of each ECS unit
# A path from a register of one ECS unit back to a register of the same unit
# is its one-cycle loop (column to successor sum).
set prefix "gen_cnu\[0\].u_cnu"
set all_regs [all_registers]
foreach unit {u_ecs_forward u_ecs_backward u_ecs_output_low u_ecs_output_high} {
    set regs {}
    foreach c $all_regs { if {[string first "$prefix.$unit." [get_full_name $c]] == 0} { lappend regs $c } }
    set paths [find_timing_paths -from $regs -to $regs -path_delay max -group_path_count 1]
    foreach p $paths {
        puts "ecs_loop $unit regs [llength $regs] slack [format %.1f [get_property $p slack]] ps from [get_full_name [get_property $p startpoint]] to [get_full_name [get_property $p endpoint]]"
    }
}
