# =============================================================================
# gdr_slice_shift.sdc : slice constraints, scan shift mode
# =============================================================================
# Times in ps, loads in fF.

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# Shift mode holds scan shift on, so every flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode on.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n slice_id* bcast_* scan_en test_mode scan_in*}]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Scan chain ports
# -----------------------------------------------------------------------------
# The top gives each side of a slice boundary 4 ns of the 10 ns shift cycle
# for its wires between chains, which leaves 2 ns for the slice's own ends.
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------
# Functional ports keep their functional budgets, so that nothing in shift
# is left unconstrained.
set broadcast_inputs [get_ports {rst_n slice_id* bcast_valid bcast_ctrl* bcast_data*}]
set_input_delay {*}$outside -max 200 $broadcast_inputs
set_input_delay {*}$outside -min -40 $broadcast_inputs
set result_outputs [get_ports {result_valid result_data* swap_valid swap_data*}]
set_output_delay {*}$outside -max 150 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
