# =============================================================================
# gdr_engine.sdc : engine top constraints, functional mode
# =============================================================================
# Times in ps, loads in fF.

# -----------------------------------------------------------------------------
# Clocks clk and pclk
# -----------------------------------------------------------------------------
create_clock -name clk  -period 1111 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# Each SRAM clock gate is meant to lead the flops that drive its macro by
# about 30 ps plus its own delay and that of its drive buffer (about 60 ps
# at SS), so that the macro clock pin leads them by about 30 ps. This note
# sets no timing.

# Before the tree every top register is taken at the latency budget of the
# slice, 200 ps, and the slice clock pins at 0, since the slice's timing view
# already holds its own tree. Top and slice registers then share one edge, as
# the built tree will balance them.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 200 [get_clocks {clk pclk}]
    set_clock_latency 0 [get_pins {u_slice*/clk}]
}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The fakeram views are typical only, so their own delays take 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# -----------------------------------------------------------------------------
# Test inputs
# -----------------------------------------------------------------------------
# Functional mode holds test mode off, so the reset synchronizers are used.
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, so shift paths get hold repair.
if {![info exists ::flow_scan_free]} {
    # Functional mode holds scan shift off.
    set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# Timing views are written without drivers and loads, since the model would
# count the clock port's driver into every arc and the load into each pin.
if {![info exists ::sdc_for_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
    set_load 10 [all_outputs]
}

# -----------------------------------------------------------------------------
# Port budgets on clk
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# The register that the budgets count from is picked anew in each timing
# session, anywhere on the 480 ps tree, so the flow pads hold at the clk
# inputs by a margin of its own past the budget of 0.
set early_arrival 0
if {[info exists ::flow_input_hold_margin]} {
    set early_arrival [expr {-$::flow_input_hold_margin}]
}

# Chunk input
set chunk_inputs [get_ports {chunk_valid chunk_data[*]}]
set_input_delay  {*}$core_edge -max 450 $chunk_inputs
set_input_delay  {*}$core_edge -min $early_arrival $chunk_inputs
set_output_delay {*}$core_edge -max 450 [get_ports chunk_ready]
set_output_delay {*}$core_edge -min 0   [get_ports chunk_ready]

# Output
set out_outputs [get_ports {out_valid out_data[*]}]
set_input_delay  {*}$core_edge -max 550 [get_ports out_ready]
set_input_delay  {*}$core_edge -min $early_arrival [get_ports out_ready]
set_output_delay {*}$core_edge -max 550 $out_outputs
set_output_delay {*}$core_edge -min 0   $out_outputs

# State swap
set swap_inputs  [get_ports {swap_out_credit swap_in_valid swap_in_data[*]}]
set swap_outputs [get_ports {swap_out_valid swap_out_data[*] swap_in_credit swap_link}]
set_input_delay  {*}$core_edge -max 500 $swap_inputs
set_input_delay  {*}$core_edge -min $early_arrival $swap_inputs
set_output_delay {*}$core_edge -max 500 $swap_outputs
set_output_delay {*}$core_edge -min 0   $swap_outputs

# Scan ports carry no data in this mode. They take a fifth of the period, so
# the flow, which leaves scan_en free, also repairs hold on the chains.
set scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay  {*}$core_edge -max 222 $scan_inputs
set_input_delay  {*}$core_edge -min $early_arrival $scan_inputs
set_output_delay {*}$core_edge -max 222 $scan_outputs
set_output_delay {*}$core_edge -min 0   $scan_outputs

if {[info exists ::flow_scan_free]} {
    # Free in the flow, scan_en is there for hold repair alone. It is static
    # in this mode and its setup is timed in shift mode, so its late paths
    # are cut in the flow.
    set_false_path -setup -from [get_ports scan_en]
    # Its clk-timed delay would also meet the pclk registers as a false
    # crossing, which is cut in the flow as well.
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks pclk]
}

# -----------------------------------------------------------------------------
# Port budgets on pclk
# -----------------------------------------------------------------------------
# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_edge -max 2250 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 2250 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# Chain 5 holds the pclk registers and also takes a fifth of its period
set_input_delay  {*}$apb_edge -max 1000 [get_ports {scan_in[5]}]
set_input_delay  {*}$apb_edge -min 0    [get_ports {scan_in[5]}]
set_output_delay {*}$apb_edge -max 1000 [get_ports {scan_out[5]}]
set_output_delay {*}$apb_edge -min 0    [get_ports {scan_out[5]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Each reset clears its own synchronizer and, through a second synchronizer,
# the other domain's. The input delay only starts the timed path.
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# Assertion is asynchronous and release is synchronized in each domain, so
# the pin-to-clear path is bounded to one core period and takes no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# -----------------------------------------------------------------------------
# Crossings between clk and pclk
# -----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing enters the first stage of a
# two-flop synchronizer, so each path is bounded to one core period, latency
# aside, to keep the settling time of the synchronizer, and takes no hold
# check.
set synchronizer_inputs [get_pins -hierarchical {*_sync.stage1*/D}]

# APB domain into the core's first synchronizer stages
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to $synchronizer_inputs
# No hold check on those crossings
set_false_path -hold -from [get_clocks pclk] -to $synchronizer_inputs

# Core domain into the APB domain's first synchronizer stages
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $synchronizer_inputs
# No hold check on those crossings
set_false_path -hold -from [get_clocks clk] -to $synchronizer_inputs
