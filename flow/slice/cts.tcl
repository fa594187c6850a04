# =============================================================================
# cts.tcl : slice clock tree and timing repair
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl

# The stock estimate of clock wires (51 ohm/um) is near M3's. The tree is
# routed on M5 and above, so it takes M5's values.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# The slice's own window is 40 ps of the 100 ps skew shared with the top.
# SLVT buffers bring the mean latency to the 200 ps budget; LVT ones gave
# 230 ps at SS.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -max_skew 35
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now.
set ::clock_tree_built 1
set ::flow_input_hold_margin $::env(SLICE_INPUT_HOLD_MARGIN)
foreach sdc $::env(STAGE_SDC) {
    read_sdc $sdc
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set report $::env(REPORTS)/7_cts_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
report_clock_skew >> $report
set out [open $report a]
puts $out "latency_slow [format %.1f [mean_clock_arrival clk slow]]"
puts $out "latency_fast [format %.1f [mean_clock_arrival clk fast]]"
puts $out "setup_wns [format %.1f [worst_slack -max]]"
puts $out "setup_tns [format %.1f [total_negative_slack -max]]"
puts $out "hold_wns [format %.1f [worst_slack -min]]"
puts $out "hold_tns [format %.1f [total_negative_slack -min]]"
close $out
report_design_area
report_cell_usage -verbose > $::env(REPORTS)/7_cts_cells.rpt

save_stage $::env(STAGE_OUT) 1
