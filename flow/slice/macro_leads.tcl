# =============================================================================
# macro_leads.tcl : macro clock pins against their driving flops
# =============================================================================

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}

# -----------------------------------------------------------------------------
# Extraction of the final DEF, run by OpenROAD
# -----------------------------------------------------------------------------
# The router's extraction leaves the cut layers without resistance, whatever
# the technology holds. Sign-off puts the platform's via resistances on them
# before it extracts, so this run does the same, in ohms.
if {[info exists ::env(LEADS_DEF)]} {
    read_def $::env(LEADS_DEF)

    set tech [ord::get_db_tech]
    set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
    set vias 0
    foreach line [split [read $settings] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
            [$tech findLayer $layer] setResistance [expr {$kohm * 1000.0}]
            puts [format "macro_leads: via %s %.2f ohm" $layer [expr {$kohm * 1000.0}]]
            incr vias
        }
    }
    close $settings
    if {!$vias} {
        error "macro_leads: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(LEADS_SPEF).part
    file rename -force $::env(LEADS_SPEF).part $::env(LEADS_SPEF)
    exit
}

# -----------------------------------------------------------------------------
# Timing session of one corner, set up as sign-off's
# -----------------------------------------------------------------------------
# The functional constraints are read as sign-off reads them, with the test
# inputs held by case analysis and the budgets counted from the built tree.
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)

set ::clock_tree_built 1
foreach sdc $::env(STAGE_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_crpr_enabled 1
set ::sta_crpr_mode same_pin
read_spef $::env(LEADS_SPEF)

source $::env(FLOW_COMMON)/sram_gates.tcl

set out [open $::env(LEADS_TSV).part w]
puts $out "corner\t$::env(LEADS_CORNER)"
puts $out "spef\t$::env(LEADS_SPEF)"
puts $out "libraries\t[llength $::env(FLOW_LIBS)]\t[join [lmap lib $::env(FLOW_LIBS) { file tail $lib }] { }]"
puts $out "crpr\t$::sta_crpr_enabled\t$::sta_crpr_mode"

# Derates in force, as the timer writes them back
set written [file rootname $::env(LEADS_TSV)].sdc
write_sdc -no_timestamp $written
set handle [open $written]
set derates 0
foreach line [split [read $handle] \n] {
    if {[string match set_timing_derate* $line]} {
        puts $out "derate\t$line"
        incr derates
    }
}
close $handle
if {!$derates} {
    error "macro_leads: the constraints set no timing derate"
}

# -----------------------------------------------------------------------------
# Arrivals and reconvergence credit
# -----------------------------------------------------------------------------
# Early and late arrival of the rising clk edge, or dashes where none arrives
proc clock_edge {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {- -}
    }
    return [list $early $late]
}

# Credit that the hold check from a flop to the macro's inputs gets back for
# the clock path they share, or a dash where no hold path is timed
proc hold_credit {clock_pin inputs} {
    with_output_to_variable text {
        report_checks -path_delay min -from $clock_pin -to $inputs -format full_clock_expanded -digits 3
    }
    if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> adjustment]} {
        return -
    }
    return [format %.3f [expr {0.0 - $adjustment}]]
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
if {![llength $macros]} {
    error "macro_leads: no macro in $::env(STAGE_DB)"
}

set drivers {}
set macro_edges {}
set driver_edges {}
set credits {}
foreach macro [lsort $macros] {
    set inputs [get_pins -quiet [list $macro/ce_in $macro/we_in $macro/addr_in* $macro/wd_in*]]
    set pins [sram_driver_pins $macro]
    dict set drivers $macro $pins
    dict set macro_edges $macro [clock_edge [get_pins $macro/clk]]
    foreach pin $pins {
        set name [get_full_name $pin]
        dict set driver_edges $name [clock_edge $pin]
        dict set credits $macro $name [hold_credit $pin $inputs]
    }
}

# -----------------------------------------------------------------------------
# Ideal arrivals with every derate taken off
# -----------------------------------------------------------------------------
unset_timing_derate

foreach macro [lsort $macros] {
    puts $out [join [concat macro $macro [dict get $macro_edges $macro] [clock_edge [get_pins $macro/clk]]] \t]
    foreach pin [dict get $drivers $macro] {
        set name [get_full_name $pin]
        puts $out [join [concat driver $macro $name [dict get $driver_edges $name] [clock_edge $pin] \
            [dict get $credits $macro $name]] \t]
    }
}
puts $out "end"
close $out
file rename -force $::env(LEADS_TSV).part $::env(LEADS_TSV)
