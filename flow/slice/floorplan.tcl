# =============================================================================
# floorplan.tcl : slice die, macros, pins and taps
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl

# Outline, macro places, pins and taps come from the floorplan script.
source $::env(FLOORPLAN_TCL)

# Fix every macro, so that no later stage moves it.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

report_design_area

save_stage $::env(STAGE_OUT)
