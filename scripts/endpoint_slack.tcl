# ============================================================================
# endpoint_slack.tcl : worst setup path to each failing or near end point
# ============================================================================

# Usage: SDC=FILE LAYOUT_DEF=DEF SPEF=FILE [SLACK_BELOW=PS] [MAX_PATHS=N]
#        openroad -exit -no_init scripts/endpoint_slack.tcl
# Prints one line a end point whose worst setup slack at SS lies below
# SLACK_BELOW (default 0 ps): "endpoint_slack SLACK START END". The grouping
# by unit is made by scripts/slack_groups.py.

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
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- end points
set below 0.0
if {[info exists ::env(SLACK_BELOW)]} { set below $::env(SLACK_BELOW) }
set count 20000
if {[info exists ::env(MAX_PATHS)]} { set count $::env(MAX_PATHS) }

set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
               -slack_max $below -sort_by_slack]
foreach p $paths {
    set start [get_property $p startpoint]
    set end   [get_property $p endpoint]
    set sname [get_full_name $start]
    set ename [get_full_name $end]
    puts "endpoint_slack [format %.1f [get_property $p slack]] $sname $ename"
}
puts "endpoint_slack_count [llength $paths] below $below ps"
report_tns
report_wns
