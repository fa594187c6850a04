# =============================================================================
# eco.tcl : timing ECO on a level's routed database
# =============================================================================

set ::flow_input_hold_margin $::env(ECO_INPUT_HOLD_MARGIN)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl

if {[info exists ::env(STAGE_DONT_USE)]} {
    set_dont_use $::env(STAGE_DONT_USE)
}
unset_dont_use [get_lib_cells HB*]
set_wire_rc -clock -layer M5
lassign [split $::env(STAGE_LAYERS) -] bottom_layer top_layer

# Settings of the router's own, from the tool include
if {[info exists ::env(STAGE_TOOL_SETUP)]} {
    eval $::env(STAGE_TOOL_SETUP)
}

set source_prefix [file rootname $::env(STAGE_DB)]
set out           $::env(STAGE_OUT)
set spef          $out.spef
set report_file   $::env(REPORTS)/9_eco.rpt
foreach suffix {odb def v spef} {
    file delete -force $out.$suffix ${out}_failed.$suffix
}
file delete -force $::env(REPORTS)/9_eco_drc.rpt

# Least slack that the ECO must leave, in ps
set setup_bar $::env(ECO_SETUP_MARGIN)
set hold_bar  $::env(ECO_HOLD_MARGIN)
# Repair aims a little past the bars, since the rerouted wires come out
# slightly longer than the resizer's estimate of them.
set setup_aim [expr {$setup_bar + 2.0}]
set hold_aim  [expr {$hold_bar + 2.0}]
set delay_cell HB2xp67_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Procedures for repeated work
# -----------------------------------------------------------------------------
# The rules hold one model, so one extraction is read at each corner, as
# sign-off does. Without read_spef the timer keeps its earlier parasitics.
proc eco_extract {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc eco_figures {} {
    dict create \
        setup_wns [worst_slack -max -corner slow] \
        setup_tns [total_negative_slack -max -corner slow] \
        hold_wns  [worst_slack -min -corner fast] \
        hold_tns  [total_negative_slack -min -corner fast] \
        max_slew        [sta::max_slew_violation_count] \
        max_capacitance [sta::max_capacitance_violation_count] \
        max_fanout      [sta::max_fanout_violation_count]
}

proc eco_misses {figures} {
    set misses {}
    if {[dict get $figures setup_wns] < $::setup_bar} {
        lappend misses [format "setup %.1f ps at SS, bar %.1f" [dict get $figures setup_wns] $::setup_bar]
    }
    if {[dict get $figures hold_wns] < $::hold_bar} {
        lappend misses [format "hold %.1f ps at FF, bar %.1f" [dict get $figures hold_wns] $::hold_bar]
    }
    foreach limit {max_slew max_capacitance max_fanout} {
        if {[dict get $figures $limit] > 0} {
            lappend misses "[dict get $figures $limit] $limit violations"
        }
    }
    return $misses
}

proc eco_write {handle tag figures} {
    foreach key {setup_wns setup_tns hold_wns hold_tns} {
        puts $handle [format "%-24s %.1f" ${tag}$key [dict get $figures $key]]
    }
    foreach key {max_slew max_capacitance max_fanout} {
        puts $handle [format "%-24s %d" ${tag}$key [dict get $figures $key]]
    }
}

proc hold_endpoints {margin} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [get_full_name [get_property $path endpoint]]
    }
    return [lsort -unique $pins]
}

# Instance masters and places, and each signal net's pins, to find what the
# repairs changed
proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DECAP* $master] || [string match FILLER* $master]} {
            continue
        }
        dict set state [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_state {block} {
    set state {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

# -----------------------------------------------------------------------------
# Timing of the routed database on its own extraction
# -----------------------------------------------------------------------------
eco_extract $spef
set before [eco_figures]
set misses [eco_misses $before]

set report [open $report_file w]
eco_write $report before_ $before
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $::env(REPORTS)/9_eco_before.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $::env(REPORTS)/9_eco_before.rpt

if {![llength $misses]} {
    puts $report [format "eco_action               none, setup and hold clear their bars (%.1f ps, %.1f ps)" $setup_bar $hold_bar]
    puts $report "cells_added              0"
    puts $report "cells_resized            0"
    eco_write $report "" $before
    puts $report "eco_result               PASS"
    close $report
    foreach suffix {odb def v} {
        file copy -force $source_prefix.$suffix $out.$suffix
    }
    exit 0
}
puts $report "eco_action               repair: [join $misses {; }]"

# -----------------------------------------------------------------------------
# One round of repair, legalization and incremental routing
# -----------------------------------------------------------------------------
proc eco_round {block} {
    global setup_aim hold_aim delay_cell bottom_layer top_layer
    remove_fillers
    set cells_start [cell_state $block]
    set nets_start  [net_state $block]

    # Each repair runs only where its check misses, since the hold repair
    # otherwise pads every endpoint that meets hold narrowly.
    global_route -start_incremental
    repair_design
    if {[worst_slack -max -corner slow] < $setup_aim} {
        repair_timing -setup -setup_margin $setup_aim -skip_pin_swap -skip_gate_cloning
    }
    if {[worst_slack -min -corner fast] < $hold_aim} {
        repair_timing -hold -hold_margin $hold_aim
    }

    # repair_timing -hold can leave a few endpoints short. Each gets a delay
    # cell in front of its pin, placed beside it.
    set units [$block getDbUnitsPerMicron]
    for {set pass 1} {$pass <= 3} {incr pass} {
        set pins [hold_endpoints $hold_aim]
        if {![llength $pins]} {
            break
        }
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                continue
            }
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            lassign [$inst getLocation] x y
            # Both names are given, since insert_buffer crashes without them.
            insert_buffer -buffer_cell $delay_cell -load_pins $pin \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name eco_hold -net_name eco_hold
            incr ::hold_delay_cells
        }
    }

    # Legalize the new, resized and moved cells only
    set cells_end [cell_state $block]
    set free {}
    dict for {name state} $cells_end {
        if {![dict exists $cells_start $name] || $state ne [dict get $cells_start $name]} {
            dict set free $name 1
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Wires of every touched net go, so the router draws them anew.
    set touched {}
    dict for {name pins} [net_state $block] {
        if {![dict exists $nets_start $name] || [dict get $nets_start $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach name [dict keys $free] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    incr ::nets_rerouted [dict size $touched]

    global_route -end_incremental -congestion_report_file $::env(REPORTS)/9_eco_congestion.rpt
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $::env(REPORTS)/9_eco_drc.rpt -verbose 1

    filler_placement {DECAP* FILLER*}
    global_connect
    check_placement -verbose
}

proc route_markers {} {
    set file $::env(REPORTS)/9_eco_drc.rpt
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

# -----------------------------------------------------------------------------
# Repair rounds on extracted wires
# -----------------------------------------------------------------------------
# A second round takes what the first round's new wires leave, such as the
# slew of a delay cell on a longer route than estimated.
set block [ord::get_db_block]
set cells_first [cell_state $block]
set hold_delay_cells 0
set nets_rerouted    0
set_global_routing_layer_adjustment $::env(STAGE_LAYERS) $::env(ECO_ROUTE_ADJUSTMENT)
set_routing_layers -clock M4-$top_layer

for {set round 1} {$round <= 2} {incr round} {
    eco_round $block
    eco_extract $spef
    set after  [eco_figures]
    set misses [eco_misses $after]
    set markers [route_markers]
    if {$markers} {
        lappend misses "$markers routing violations in $::env(REPORTS)/9_eco_drc.rpt"
    }
    puts $report [format "%-24s %s" round_$round [expr {[llength $misses] ? [join $misses {; }] : "clear"}]]
    if {![llength $misses]} {
        break
    }
}

# -----------------------------------------------------------------------------
# Changes and timing of the repaired database
# -----------------------------------------------------------------------------
set cells_last [cell_state $block]
set added   0
set resized 0
set moved   0
dict for {name state} $cells_last {
    if {![dict exists $cells_first $name]} {
        incr added
    } elseif {[lindex $state 0] ne [lindex [dict get $cells_first $name] 0]} {
        incr resized
    } elseif {$state ne [dict get $cells_first $name]} {
        incr moved
    }
}
set removed 0
foreach name [dict keys $cells_first] {
    if {![dict exists $cells_last $name]} {
        incr removed
    }
}

puts $report [format "%-24s %d" cells_added $added]
puts $report [format "%-24s %d" cells_resized $resized]
puts $report [format "%-24s %d" cells_moved $moved]
puts $report [format "%-24s %d" cells_removed $removed]
puts $report [format "%-24s %d" hold_delay_cells $hold_delay_cells]
puts $report [format "%-24s %d" nets_rerouted $nets_rerouted]
puts $report [format "%-24s %d" route_violations $markers]
eco_write $report "" $after
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $::env(REPORTS)/9_eco_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $::env(REPORTS)/9_eco_timing.rpt
report_design_area

if {[llength $misses]} {
    puts $report "eco_result               FAIL: [join $misses {; }]"
    close $report
    save_stage ${out}_failed 1
    error "eco: [join $misses {; }]"
}
puts $report "eco_result               PASS"
close $report
save_stage $out 1
