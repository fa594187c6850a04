# =============================================================================
# open.tcl : read views, design and constraints for a stage
# =============================================================================

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
# Stages that repair hold read the fast corner as well.
if {[info exists ::env(FLOW_LIBS_FAST)]} {
    define_corners slow fast
    foreach lib $::env(FLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FLOW_LIBS_FAST) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(FLOW_LIBS) {
        read_liberty $lib
    }
}

if {[info exists ::env(FLOW_DONT_USE)]} {
    set_dont_use [get_lib_cells $::env(FLOW_DONT_USE)]
}

if {[info exists ::env(STAGE_DB)]} {
    read_db $::env(STAGE_DB)
} else {
    read_verilog $::env(STAGE_NETLIST)
    link_design $::env(STAGE_TOP)
}

# Stages after the tree read the constraints against it, so that the port
# budgets count from the built tree's mean arrival.
if {[info exists ::env(STAGE_CLOCKED)]} {
    set ::clock_tree_built 1
}

# scan_en and test_mode stay free, so hold repair also sees the shift paths.
set ::flow_scan_free 1
# Every query in the constraints that finds nothing is kept for checks.tcl.
set ::sdc_unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
proc ::sdc_watch {query args} {
    set found [::sdc_query_$query {*}$args]
    if {![llength $found]} {
        lappend ::sdc_unmatched "$query $args"
    }
    return $found
}
foreach query $queries {
    rename ::$query ::sdc_query_$query
    interp alias {} ::$query {} ::sdc_watch $query
}
foreach sdc $::env(STAGE_SDC) {
    read_sdc $sdc
}
foreach query $queries {
    interp alias {} ::$query {}
    rename ::sdc_query_$query ::$query
}

if {[info exists ::env(STAGE_CLOCKED)]} {
    set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(STAGE_DB)]} {
    set_routing_layers -signal $::env(STAGE_LAYERS) -clock $::env(STAGE_LAYERS)
}
