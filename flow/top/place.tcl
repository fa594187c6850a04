# =============================================================================
# place.tcl : top repair and detailed placement
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set report $::env(REPORTS)/6_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $report
report_checks -path_delay max -group_path_count 200 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
set out [open $report a]
puts $out "wns [format %.1f [worst_slack -max]]"
puts $out "tns [format %.1f [total_negative_slack -max]]"
close $out
report_design_area
report_cell_usage -verbose > $::env(REPORTS)/6_place_cells.rpt

save_stage $::env(STAGE_OUT) 1
