# =============================================================================
# floorplan.tcl : top die, blocks, rows, station regions, pins and taps
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl

# Die, slices, SRAMs and rows, as floorplan.py planned them
source $::env(SITES_TCL)

# Ports on the north and south edges, as pins.py planned them
source $::env(PINS_TCL)

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Rows are already cut, so tapcell only fills them.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R

report_design_area
save_stage $::env(STAGE_OUT)
