# ============================================================================
# report_place.tcl : timing and area after detailed placement
# ============================================================================

# The flow times scan_en as a functional input. The second half of the report
# holds it at 0, as the functional mode does, so its figures are those of the
# functional paths alone.
set report $::env(REPORTS_DIR)/3_place_timing.rpt
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report

set_case_analysis 0 [get_ports scan_en]
set file [open $report a]
puts $file "\nfunctional mode, scan_en held at 0"
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 30 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_design_area >> $report
unset_case_analysis [get_ports scan_en]
