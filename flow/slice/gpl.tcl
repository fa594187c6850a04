# =============================================================================
# gpl.tcl : slice global placement and scan stitching
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl

# -----------------------------------------------------------------------------
# SRAM clock gates, fixed beside their macros
# -----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/sram_gates.tcl
puts "gpl: [place_sram_gates $::env(SLICE_MACRO_HALO)] SRAM clock gates placed"

set density $::env(SLICE_PLACE_DENSITY)

# -----------------------------------------------------------------------------
# First pass, for the chain order
# -----------------------------------------------------------------------------
global_placement -density $density

set ::env(SCAN_CHAINS) $::env(SLICE_SCAN_CHAINS)
set ::env(SCAN_REPORT) $::env(REPORTS)/scan_chains.txt
source $::env(FLOW_COMMON)/scan_stitch.tcl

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
