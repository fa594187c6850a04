# =============================================================================
# handoff_views.tcl : sessions behind the hand-off constraints and views
# =============================================================================

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
set step $::env(HANDOFF_STEP)
set out  [open $::env(HANDOFF_RESULT) w]

# -----------------------------------------------------------------------------
# Resolved constraints, written at SS
# -----------------------------------------------------------------------------
# The helper picks the reference register anew in every session, nearest the
# mean arrival of the corners loaded. The copy is written once a corner, and
# takes its -max budgets from the SS pick and its -min budgets from the FF
# pick, as sign-off makes them in its SS and FF sessions.
if {$step eq "sdc-write"} {
    foreach lib $::env(FLOW_LIBS) {
        read_liberty $lib
    }
    read_db $::env(HANDOFF_DB)
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC_OUT)
}

# -----------------------------------------------------------------------------
# Worst setup and hold of one corner
# -----------------------------------------------------------------------------
if {$step eq "sdc-time"} {
    foreach lib $::env(FLOW_LIBS) {
        read_liberty $lib
    }
    read_db $::env(HANDOFF_DB)
    read_spef $::env(HANDOFF_SPEF)

    # The resolved copy must carry propagated clocks itself, so none are set
    # here. The source gets them from the helper once the tree is built.
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    puts $out [format "setup\t%.4f" [worst_slack -max]]
    puts $out [format "hold\t%.4f" [worst_slack -min]]

    # Offset of each reference register of the resolved copy from the mean
    # arrival of this session, where the source has loaded the helper
    if {[info exists ::env(HANDOFF_REFERENCES)]} {
        set handle [open $::env(HANDOFF_REFERENCES)]
        set text [read $handle]
        close $handle
        set references {}
        foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
            dict set references $clock $pin 1
        }
        dict for {clock pins} $references {
            foreach pin [dict keys $pins] {
                with_output_to_variable report { report_arrival -digits 3 [get_pins $pin] }
                if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report - early late]} {
                    error "handoff_views: no rising $clock arrival at $pin"
                }
                set mean [mean_clock_arrival $clock]
                puts $out [format "reference\t%s\t%s\t%.3f" $clock $pin [expr {($early + $late) / 2.0 - $mean}]]
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Area of each hand-off timing view against the die
# -----------------------------------------------------------------------------
if {$step eq "lib-read"} {
    read_db $::env(HANDOFF_DB)
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    puts $out [format "die\t%.6f" [expr {double([$die dx]) * [$die dy] / ($units * $units)}]]

    set cell $::env(HANDOFF_CELL)
    foreach corner {slow typ fast} {
        read_liberty $::env(HANDOFF_LIB_[string toupper $corner])
        set area [get_property [get_lib_cells ${cell}_$corner/$cell] area]
        puts $out [format "lib\t%s\t%.6f" $corner $area]
    }
}

puts $out "end"
close $out
exit 0
