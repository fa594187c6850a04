# =============================================================================
# gpl.tcl : top global placement and scan stitching
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl

# Repairs keep to the cells that synthesis may use: the weak xp sizes and
# the delay cells stay out until hold repair.
set_dont_use $::env(STAGE_DONT_USE)

set density $::env(TOP_PLACE_DENSITY)

# Spine groups, as floorplan.py planned them
source $::env(REGIONS_TCL)

# -----------------------------------------------------------------------------
# SRAM clock gates
# -----------------------------------------------------------------------------
# Each gate is fixed beside its macro's clock pin before placement, so that
# its output stays a short stub.
source $::env(FLOW_COMMON)/sram_gates.tcl
set gates_placed [place_sram_gates $::env(TOP_SRAM_GATE_HALO)]
if {$gates_placed != $::env(TOP_SRAM_GATES)} {
    error "gpl: $gates_placed SRAM clock gates placed, not $::env(TOP_SRAM_GATES)"
}

# -----------------------------------------------------------------------------
# First pass, for the chain order
# -----------------------------------------------------------------------------
global_placement -density $density

set ::env(SCAN_REPORT) $::env(REPORTS)/scan_chains.txt
source [file dirname [info script]]/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Timing-driven pass on the stitched netlist
# -----------------------------------------------------------------------------
# The netlist is left alone here: buffers that placement adds join the group
# of their driver and would pull long wires back into its fence. Repair
# follows in the next stage, outside the groups.
global_placement -density $density -timing_driven -routability_driven -keep_resize_below_overflow 0

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS)/5_gpl_timing.rpt
report_wns >> $::env(REPORTS)/5_gpl_timing.rpt
report_tns >> $::env(REPORTS)/5_gpl_timing.rpt

source $::env(FLOW_COMMON)/checks.tcl

save_stage $::env(STAGE_OUT) 1
