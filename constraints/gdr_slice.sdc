# =============================================================================
# gdr_slice.sdc : slice constraints, functional mode
# =============================================================================
# Times in ps, loads in fF.

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Before the tree the clock is ideal at the slice's latency budget of 200 ps,
# so reported arrivals match the built tree. Skew inside the slice is held to a
# 40 ps window by the tree stage and is not added here.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 200 [get_clocks clk]
}

# The SRAM clock gates hang on a branch of their own, apart from the flop
# tree. Each macro clock pin is meant to arrive before every flop that drives
# the macro, up to 30 ps before their mean as far as the 40 ps window over
# flops and macros allows. Each gate's clock pin leads its macro pin by the
# gate and its buffer, about 55 ps at SS. The built tree gives these leads,
# so no latency is set on the pins here.

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical only, so their own delays take 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# -----------------------------------------------------------------------------
# Test inputs
# -----------------------------------------------------------------------------
# The flow leaves scan_en and test_mode free, so shift paths get hold repair.
if {![info exists ::flow_scan_free]} {
    # Functional mode holds scan shift off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode holds test mode off.
    set_case_analysis 0 [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# Timing views are written without drivers and loads, since the model would
# count the clock port's driver into every arc and the load into each pin.
if {![info exists ::sdc_for_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n slice_id* bcast_* scan_en test_mode scan_in*}]
    set_load 10 [all_outputs]
}

# -----------------------------------------------------------------------------
# Broadcast and command inputs
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# A pair station in the top launches every input. Late arrival is its
# clock-to-output at SS with derate (80 ps), the wire and buffer from the
# station to the pin edge (40 ps) and the skew allowed outside the slice
# (60 ps, the top's 40 ps window and 20 ps for mirrored copies and OCV),
# rounded up to 200 ps.
# Early arrival is the station's fastest clock-to-output at FF (33 ps) less
# that skew and 10 ps kept for flat timing, rounded down to -40 ps, so the
# slice pads its own input paths for hold.
set broadcast_inputs [get_ports {rst_n slice_id* bcast_valid bcast_ctrl* bcast_data*}]
set_input_delay {*}$outside -max 200 $broadcast_inputs

# The register that the budgets count from is picked anew in each timing
# session and can lie 20 ps either side of the mean, so the flow pads input
# hold by a margin of its own on top of the -40 ps budget.
set early_arrival -40
if {[info exists ::flow_input_hold_margin]} {
    set early_arrival [expr {$early_arrival - $::flow_input_hold_margin}]
}
set_input_delay {*}$outside -min $early_arrival $broadcast_inputs

# -----------------------------------------------------------------------------
# Result and swap outputs
# -----------------------------------------------------------------------------
# A pair station in the top catches every output. It needs its setup time
# at SS (30 ps), the wire and buffer (40 ps) and the outside skew (60 ps),
# rounded up to 150 ps. Hold at the station is padded in the top, so the
# slice only guarantees that outputs change after the mean clock edge.
set result_outputs [get_ports {result_valid result_data* swap_valid swap_data*}]
set_output_delay {*}$outside -max 150 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------
# Test ports are static in this mode. They take the broadcast budgets, so
# the flow, which leaves scan_en free, also repairs hold on the chains.
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 200 $test_inputs
set_input_delay {*}$outside -min $early_arrival $test_inputs
set_output_delay {*}$outside -max 150 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
