# =============================================================================
# views.tcl : slice abstract and timing view of one corner
# =============================================================================

set corner $::env(VIEW_CORNER)
set ::sdc_for_views 1
source $::env(FLOW_COMMON)/open.tcl

set_wire_rc -clock -layer M5
if {$::env(VIEW_ROUTED)} {
    # The timer keeps wire-free timing until the extraction is read back.
    set spef [file rootname $::env(VIEW_LIB)].spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name gdr_slice_$corner -cell_name gdr_slice $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
