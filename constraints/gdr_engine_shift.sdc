# =============================================================================
# gdr_engine_shift.sdc : engine top constraints, scan shift mode
# =============================================================================
# Times in ps, loads in fF.

# -----------------------------------------------------------------------------
# Clocks clk and pclk
# -----------------------------------------------------------------------------
# Both clocks shift at 100 MHz and stay asynchronous to each other.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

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
# Shift mode holds scan shift on, so every flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode on, so the resets come straight from the pins.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# Chains 0 to 3 run through the slices and chain 4 through the top, on clk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay  {*}$core_edge -max 4000 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0    $core_scan_inputs
set_output_delay {*}$core_edge -max 4000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0    $core_scan_outputs

# Chain 5 on pclk
set_input_delay  {*}$apb_edge -max 4000 [get_ports {scan_in[5]}]
set_input_delay  {*}$apb_edge -min 0    [get_ports {scan_in[5]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[5]}]
set_output_delay {*}$apb_edge -min 0    [get_ports {scan_out[5]}]

# -----------------------------------------------------------------------------
# Other ports
# -----------------------------------------------------------------------------
# Data ports are idle while the chains shift. They keep their functional
# delays so no path is left unconstrained.
set core_inputs [get_ports {chunk_valid chunk_data[*] out_ready swap_out_credit swap_in_valid swap_in_data[*]}]
set core_outputs [get_ports {chunk_ready out_valid out_data[*] swap_out_valid swap_out_data[*] swap_in_credit swap_link}]
set_input_delay  {*}$core_edge -max 550 $core_inputs
set_input_delay  {*}$core_edge -min 0   $core_inputs
set_output_delay {*}$core_edge -max 550 $core_outputs
set_output_delay {*}$core_edge -min 0   $core_outputs

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_edge -max 2250 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 2250 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Both resets are held high while the chains shift, because through the
# synchronizer bypass a low pin would clear every chain of its domain.
set_case_analysis 1 [get_ports rst_n]
# The APB reset likewise
set_case_analysis 1 [get_ports presetn]

# -----------------------------------------------------------------------------
# Crossings between clk and pclk
# -----------------------------------------------------------------------------
# The clocks stay asynchronous in shift. Every crossing enters the first stage
# of a two-flop synchronizer, so each path into one is bounded to one core
# period of the functional clock, latency aside.
set synchronizer_inputs [get_pins -hierarchical {*_sync.stage1*/D}]
set_max_delay 1111 -ignore_clock_latency -to $synchronizer_inputs
# No hold check on the crossings, whose clocks have no fixed phase
set_false_path -hold -to $synchronizer_inputs
