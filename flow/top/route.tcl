# =============================================================================
# route.tcl : top global and detailed routing
# =============================================================================

# Input hold is padded past the budget (see the constraints).
set ::flow_input_hold_margin $::env(TOP_INPUT_HOLD_MARGIN)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl

set_dont_use $::env(STAGE_DONT_USE)
set_wire_rc -clock -layer M5
lassign [split $::env(STAGE_LAYERS) -] bottom_layer top_layer

# Settings of the router's own, from the tool include
if {[info exists ::env(STAGE_TOOL_SETUP)]} {
    eval $::env(STAGE_TOOL_SETUP)
}

# -----------------------------------------------------------------------------
# Global routing and repair on its wires
# -----------------------------------------------------------------------------
# The slices' abstracts block M1 to M6, so over them only M7 is free.
set_global_routing_layer_adjustment $::env(STAGE_LAYERS) $::env(TOP_ROUTE_ADJUSTMENT)
set_routing_layers -clock M4-$top_layer
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS)/8_congestion.rpt

estimate_parasitics -global_routing
unset_dont_use [get_lib_cells HB*]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 30
# Hold is aimed 12 ps past zero here, as in the slice. Extraction reads up
# to 13 ps less than this stage at the top, and the ECO stage repairs the
# few endpoints that this leaves under its bar.
repair_timing -hold -hold_margin 12 -skip_last_gasp
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/8_congestion_repair.rpt
check_placement -verbose

# ASAP7 carries no antenna rules, so this only confirms the count.
check_antennas -report_file $::env(REPORTS)/8_antenna.rpt

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(REPORTS)/8_route_drc.rpt -verbose 1

filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose

save_stage $::env(STAGE_OUT) 1

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------
# The timer keeps its earlier parasitics until the extraction is read back.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef -corner slow $::env(STAGE_OUT).spef
read_spef -corner fast $::env(STAGE_OUT).spef
set report $::env(REPORTS)/8_route_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
set out [open $report a]
puts $out "setup_wns [format %.1f [worst_slack -max]]"
puts $out "setup_tns [format %.1f [total_negative_slack -max]]"
puts $out "hold_wns [format %.1f [worst_slack -min]]"
puts $out "hold_tns [format %.1f [total_negative_slack -min]]"
close $out
report_design_area
