# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================

set top     $env(SYNTH_TOP)
set out     $env(SYNTH_OUT)
set threads $env(SYNTH_THREADS)

set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The first file sets the time unit (ps); macro views come last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# Registers keep their names and are neither joined nor dropped when constant,
# so the RTL check of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$env(SYNTH_FILES)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
set flow_scan_free 1
foreach sdc $env(SYNTH_SDC) {
    read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $sdc
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synthesize -stages $out/stages

report_results
report_cell_usage
report_checks -path_count 5 -format end
report_wns
report_tns

write_netlist $out/$top.v
write_register_record $out/registers.txt
