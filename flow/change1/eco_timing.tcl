# =============================================================================
# eco_timing.tcl : setup and hold of a routed top in one mode
# =============================================================================

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# -----------------------------------------------------------------------------
# Constraints of the mode on the built tree
# -----------------------------------------------------------------------------
# Sign-off's own view: scan_en is held by the mode and inputs get no hold
# padding, unlike the flow's stages.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set mode $::env(TIMING_MODE)

# scan_en holds every scan flop on its scan input in shift mode. This timer
# keeps the D arcs that sign-off cuts there by case analysis, so the D pins
# leave the shift session.
if {$mode eq "shift"} {
    set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == D"]
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# The timer keeps its earlier parasitics until the extraction is read back.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TIMING_OUT).spef
read_spef -corner slow $::env(TIMING_OUT).spef
read_spef -corner fast $::env(TIMING_OUT).spef

# -----------------------------------------------------------------------------
# Slack by corner and check
# -----------------------------------------------------------------------------
file delete -force $::env(TIMING_OUT)_paths.rpt
set result [open $::env(TIMING_OUT).tsv w]
foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        set wns [worst_slack -$side -corner $corner]
        set tns [total_negative_slack -$side -corner $corner]
        puts $result [format "%s\t%s\t%s\t%.2f\t%.2f" $mode $corner $check $wns $tns]
        report_checks -path_delay $side -corner $corner -group_path_count 3 -format full_clock_expanded \
            >> $::env(TIMING_OUT)_paths.rpt
    }
}
puts $result "end"
close $result
file delete $::env(TIMING_OUT).spef
