# =============================================================================
# route.tcl : slice global and detailed routing
# =============================================================================

set ::flow_input_hold_margin $::env(SLICE_INPUT_HOLD_MARGIN)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl

set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Global routing and repair on its wires
# -----------------------------------------------------------------------------
set_global_routing_layer_adjustment $::env(STAGE_LAYERS) $::env(SLICE_ROUTE_ADJUSTMENT)
set_routing_layers -clock M4-$::env(SLICE_MAX_LAYER)
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS)/8_congestion.rpt

estimate_parasitics -global_routing
unset_dont_use [get_lib_cells HB*]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
# Hold is aimed 12 ps past zero: sign-off's extraction read 1.5 ps where this
# stage read 7.8 ps, and flat timing at the top costs a few more.
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/8_congestion_repair.rpt
check_placement -verbose

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
detailed_route -bottom_routing_layer $::env(SLICE_MIN_LAYER) -top_routing_layer $::env(SLICE_MAX_LAYER) \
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
puts $out "latency_slow [format %.1f [mean_clock_arrival clk slow]]"
puts $out "latency_fast [format %.1f [mean_clock_arrival clk fast]]"
puts $out "setup_wns [format %.1f [worst_slack -max]]"
puts $out "setup_tns [format %.1f [total_negative_slack -max]]"
puts $out "hold_wns [format %.1f [worst_slack -min]]"
puts $out "hold_tns [format %.1f [total_negative_slack -min]]"
close $out
report_design_area
