# =============================================================================
# gpl.tcl : top global placement and scan stitching
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl

set density $::env(TOP_PLACE_DENSITY)

# -----------------------------------------------------------------------------
# First pass, for the chain order
# -----------------------------------------------------------------------------
global_placement -density $density

set ::env(SCAN_REPORT) $::env(REPORTS)/scan_chains.txt
source [file dirname [info script]]/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Timing-driven pass on the stitched netlist
# -----------------------------------------------------------------------------
global_placement -density $density -timing_driven -routability_driven

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS)/5_gpl_timing.rpt
report_wns >> $::env(REPORTS)/5_gpl_timing.rpt
report_tns >> $::env(REPORTS)/5_gpl_timing.rpt

source $::env(FLOW_COMMON)/checks.tcl

save_stage $::env(STAGE_OUT) 1
