# =============================================================================
# place.tcl : top repair and detailed placement
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl

# Repairs keep to the cells that synthesis may use: the weak xp sizes and
# the delay cells stay out until hold repair.
set_dont_use $::env(STAGE_DONT_USE)

# The spine groups have done their work in global placement. The legalizer
# keeps every other cell out of a region, so the groups are dissolved to let
# repair buffers stand where their wires need them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Resets and wide enables reach thousands of pins across the die. A fanout
# bound lets repair build them as trees rather than long chains.
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]

estimate_parasitics -placement
repair_design
repair_timing -setup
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
