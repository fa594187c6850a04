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
# Edge rows
# -----------------------------------------------------------------------------
# The rails of the first and last rows lie on the die edge, which cuts them in
# half. The port buffers there drew 2.7% of static drop on VSS, so these rows
# are removed and the buffers stand one row in.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Rows are already cut, so tapcell only fills them.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R

report_design_area
save_stage $::env(STAGE_OUT)
