# =============================================================================
# eco_route.tcl : incremental routing of the change 1 nets
# =============================================================================

set ::flow_input_hold_margin $::env(TOP_INPUT_HOLD_MARGIN)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl
source [file dirname [info script]]/eco_procs.tcl

set_dont_use $::env(STAGE_DONT_USE)
set_wire_rc -clock -layer M5
lassign [split $::env(STAGE_LAYERS) -] bottom_layer top_layer

# Settings of the router's own, from the tool include
if {[info exists ::env(STAGE_TOOL_SETUP)]} {
    eval $::env(STAGE_TOOL_SETUP)
}

set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set changes [read_changes $::env(ECO_CHANGES)]
set before  [placements $block]
set report  [open $::env(ECO_REPORT) w]
set drc     $::env(REPORTS)/change1_route_drc.rpt
set spef    $::env(STAGE_OUT).spef
file delete -force $drc

# -----------------------------------------------------------------------------
# Procedures for repeated work
# -----------------------------------------------------------------------------
proc signal_net {net} {
    expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc pin_count {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}

proc destroy_wires {block names} {
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Nets whose wire shapes cross one of the boxes, from those given
proc nets_crossing {nets boxes} {
    set found {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net $nets {
        set wire [$net getWire]
        set box [$wire getBBox]
        set near {}
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                lappend near $area
            }
        }
        if {![llength $near]} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape] && [lindex $found end] ne $net} {
            foreach area $near {
                lassign $area x0 y0 x1 y1
                if {[$shape xMin] <= $x1 && [$shape xMax] >= $x0 && [$shape yMin] <= $y1 && [$shape yMax] >= $y0} {
                    lappend found $net
                    break
                }
            }
        }
    }
    return $found
}

# The router moves the wires of neighbours to make way, which in a trial
# rerouted 683 nets whose pins were unchanged. Every net that is not to be
# routed is held as a special net while the router runs, so that its wires
# stand as fixed metal. A held net is let go where it shuts a new pin in
# (DRT-0073, or DRT-1231 on a net of its own) or takes part in a violation
# that the router leaves, and the router runs again.
proc route_nets {block names} {
    global bottom_layer top_layer drc report
    set routed {}
    foreach name $names {
        dict set routed $name 1
    }
    set held {}
    set clocks_released {}
    foreach net [$block getNets] {
        if {[signal_net $net] && [$net getWire] ne "NULL" && ![dict exists $routed [$net getName]]} {
            $net setSpecial
            dict set held [$net getName] $net
        }
    }

    global_route -start_incremental
    destroy_wires $block $names
    global_route -end_incremental -congestion_report_file $::env(REPORTS)/change1_congestion.rpt
    set released 0
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {with_output_to_variable log {
            detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                -output_drc $drc -verbose 1
        }} message]
        puts $log
        set boxes {}
        set named {}
        if {$failed} {
            foreach {match name} [regexp -all -inline {No access point for (\S+)/\S+} $log] {
                set inst [$block findInst $name]
                if {$inst ne "NULL"} {
                    set box [$inst getBBox]
                    lappend boxes [list [expr {[$box xMin] - 200}] [expr {[$box yMin] - 200}] \
                        [expr {[$box xMax] + 200}] [expr {[$box yMax] + 200}]]
                }
            }
            if {[string match *DRT-1231* $message]} {
                foreach word [regexp -all -inline {[^\s'",;()]+} $log] {
                    if {[dict exists $held $word]} {
                        lappend named $word
                    }
                }
            }
            if {![llength $boxes] && ![llength $named]} {
                error $message
            }
        } else {
            set handle [open $drc]
            set text [read $handle]
            close $handle
            foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
                foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                    if {[dict exists $held $name]} {
                        lappend named $name
                    }
                }
            }
            if {![regexp -line {^\s*violation type} $text]} {
                break
            }
            # Where only routed nets meet, the held metal around them is let
            # go, a little farther out on each run.
            if {![llength $named]} {
                set halo [expr {0.5 * $attempt}]
                foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
                    lappend boxes [lmap value [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] \
                        [expr {$y1 + $halo}]] { expr {round($value * [$block getDbUnitsPerMicron])} }]
                }
            }
        }
        set free [concat [lmap name [lsort -unique $named] { dict get $held $name }] \
            [nets_crossing [dict values $held] $boxes]]
        # Clock nets are let go last, since a rerouted leaf moves the arrival
        # at every flop on it.
        set signals [lmap net $free { expr {[$net getSigType] eq "CLOCK" ? [continue] : $net} }]
        if {[llength $signals]} {
            set free $signals
        }
        if {($failed && ![llength $free]) || $attempt == 12} {
            dict for {name net} $held {
                $net clearSpecial
            }
            close $report
            error "eco_route: the router stays stuck after $attempt runs: $message"
        }
        foreach net [lsort -unique $free] {
            $net clearSpecial
            dict unset held [$net getName]
            incr released
            if {[$net getSigType] eq "CLOCK"} {
                lappend clocks_released [$net getName]
            }
        }
        # A net that DRT-1231 names loses its wire and is routed anew.
        if {[llength $named] && $failed} {
            global_route -start_incremental
            destroy_wires $block $named
            global_route -end_incremental
        }
    }
    dict for {name net} $held {
        $net clearSpecial
    }
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL" && [pin_count $net] > 1} {
            close $report
            error "eco_route: $name has no wire after routing"
        }
    }
    puts $report [format "%-28s %d nets routed, %d held nets let go, %d runs" route_run [llength $names] $released $attempt]
    if {[llength $clocks_released]} {
        puts $report [format "%-28s %s" route_clocks_let_go [lsort -unique $clocks_released]]
    }
}

# The timer keeps its earlier parasitics until the extraction is read back.
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# -----------------------------------------------------------------------------
# Nets to route
# -----------------------------------------------------------------------------
# Every net that a stage changed, every net on a pin of a new cell, and any
# net of two pins or more that has no wire
set touched {}
foreach name [dict get $changes net] {
    if {[$block findNet $name] ne "NULL"} {
        dict set touched $name 1
    }
}
foreach name [concat [dict get $changes logic] [dict get $changes clock] [dict get $changes scan] \
                  [dict get $changes repair]] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[signal_net [$iterm getNet]]} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
set unwired 0
foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] eq "NULL" && [pin_count $net] > 1} {
        if {![dict exists $touched [$net getName]]} {
            incr unwired
        }
        dict set touched [$net getName] 1
    }
}
puts $report [format "%-28s %d" nets_touched [dict size $touched]]
puts $report [format "%-28s %d" nets_unwired_unrecorded $unwired]

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------
# The slices' abstracts block M1 to M6, so over them only M7 is free.
set_global_routing_layer_adjustment $::env(STAGE_LAYERS) $::env(TOP_ROUTE_ADJUSTMENT)
set_routing_layers -clock M4-$top_layer
route_nets $block [dict keys $touched]
extract $spef

# -----------------------------------------------------------------------------
# Patch timing on extracted wires
# -----------------------------------------------------------------------------
# What the repair before routing left is mended here, and only the nets whose
# pins it changed are routed again, with the others held as before.
set setup_aim    $::env(ECO_SETUP_AIM)
set repair_cells [dict get $changes repair]
for {set pass 1} {1} {incr pass} {
    set figures [patch_figures]
    write_figures $report route_$pass $figures
    if {![patch_misses $figures $setup_aim]} {
        break
    }
    if {$pass == 7} {
        close $report
        error "eco_route: the patch still misses its setup aim or a limit after [expr {$pass - 1}] repairs"
    }
    set masters {}
    foreach name [concat [dict get $changes logic] $repair_cells] {
        dict set masters $name [[[$block findInst $name] getMaster] getName]
    }
    set nets_before {}
    foreach net [$block getNets] {
        dict set nets_before [$net getName] [pin_count $net]
    }
    remove_fillers
    set made [patch_repair $block [dict keys $masters] [dict keys $touched] $setup_aim]
    set movable $made
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $master} {
            lappend movable $inst
        }
    }
    legalize_only $block $movable
    set nets {}
    foreach inst $movable {
        lappend repair_cells [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[signal_net [$iterm getNet]]} {
                dict set nets [[$iterm getNet] getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[signal_net $net] && (![dict exists $nets_before [$net getName]] ||
                                  [dict get $nets_before [$net getName]] != [pin_count $net])} {
            dict set nets [$net getName] 1
        }
    }
    foreach name [dict keys $nets] {
        dict set touched $name 1
    }
    puts $report [format "%-28s %d cells made, %d resized, %d nets" repair_pass_$pass [llength $made] \
        [expr {[llength $movable] - [llength $made]}] [dict size $nets]]
    route_nets $block [dict keys $nets]
    extract $spef
}
set repair_cells [lsort -unique $repair_cells]

# -----------------------------------------------------------------------------
# Hold of the change's own endpoints
# -----------------------------------------------------------------------------
# Once the timing ECO's hold repair runs, it also pads every endpoint of the
# top that meets hold narrowly: in a trial it added 344 delay cells, 277 of
# them on chain hops of the start, for 14 new inputs that missed. Endpoints
# that miss the ECO's aim here get a delay cell in front of their pin
# instead, beside it, so that the ECO finds no hold miss. Every endpoint of
# the start meets the aim, so those that miss are the change's.
unset_dont_use [get_lib_cells HB*]
set hold_aim   $::env(ECO_HOLD_AIM)
set delay_cell HB2xp67_ASAP7_75t_R
set hold_cells {}
remove_fillers
for {set pass 1} {1} {incr pass} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_aim \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [get_property $path endpoint]
    }
    puts $report [format "%-28s %d endpoints under %.1f ps at FF" hold_pass_$pass [llength $pins] $hold_aim]
    if {![llength $pins]} {
        break
    }
    if {$pass == 4} {
        close $report
        error "eco_route: [llength $pins] endpoints stay under the hold aim"
    }
    set made {}
    foreach pin $pins {
        if {![llength [get_cells -quiet -of_objects $pin]]} {
            close $report
            error "eco_route: hold misses at the port [get_full_name $pin]"
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        # Both names are given, since insert_buffer crashes without them.
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name change1_hold -net_name change1_hold
        lappend made [net_driver [$iterm getNet]]
    }
    legalize_only $block $made
    set nets {}
    foreach inst $made {
        dict set hold_cells [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[signal_net [$iterm getNet]]} {
                dict set nets [[$iterm getNet] getName] 1
            }
        }
    }
    route_nets $block [dict keys $nets]
    extract $spef
}
puts $report [format "%-28s %d" hold_cells [dict size $hold_cells]]

filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose

# The router saw the held nets only as fixed metal, so the whole layout is
# checked once more.
set check $::env(REPORTS)/change1_route_check.rpt
drt::check_drc -output_file $check
set handle [open $check]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts $report [format "%-28s %d" drc_violations $markers]
if {$markers} {
    close $report
    error "eco_route: $markers violations in $check"
}

# -----------------------------------------------------------------------------
# Start cells held for the timing ECO
# -----------------------------------------------------------------------------
# The timing ECO frees every cell that it resizes for legalization, where
# one can move. The start cells are held FIRM through it, so repairs leave
# them as they are, and the final stage makes them PLACED again.
set new $hold_cells
foreach name [concat [dict get $changes logic] [dict get $changes clock] [dict get $changes scan] $repair_cells] {
    dict set new $name 1
}
set moved [moved_cells $block $before $new]
if {[llength $moved]} {
    close $report
    error "eco_route: [llength $moved] cells of the start moved or changed, first [lindex $moved 0]"
}
set held [open $::env(ECO_HELD) w]
set count 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]] &&
        ![regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
        puts $held [$inst getName]
        incr count
    }
}
close $held
puts $report [format "%-28s %d" start_cells_firm $count]

save_stage $::env(STAGE_OUT) 1

# -----------------------------------------------------------------------------
# Clock arrival and timing on extracted wires
# -----------------------------------------------------------------------------
set groups [list north_group {} pclk_others {} new_clk {} new_pclk {}]
set new_pins {}
foreach name [dict get $changes logic] {
    set inst [$block findInst $name]
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
        dict lappend groups new_[lindex [clock_path [$inst findITerm CLK]] end] $pin
        dict set new_pins $pin 1
    }
}
foreach pin [clock_sinks clk_north_leaf] {
    if {![dict exists $new_pins $pin]} {
        dict lappend groups north_group $pin
    }
}
foreach pin [clock_sinks pclk] {
    if {![dict exists $new_pins $pin]} {
        dict lappend groups pclk_others $pin
    }
}
puts $report [format "%-28s %7s %7s %7s %6s" arrival_ps mean least most pins]
dict for {tag pins} $groups {
    if {![llength $pins]} {
        continue
    }
    foreach scene {slow fast} {
        lassign [arrival_spread $pins $scene] mean least most count
        puts $report [format "%-28s %7.1f %7.1f %7.1f %6d" arrival_${tag}_$scene $mean $least $most $count]
    }
}
puts $report [format "%-28s %.1f" setup_wns_ss [worst_slack -max -corner slow]]
puts $report [format "%-28s %.1f" hold_wns_ff [worst_slack -min -corner fast]]
close $report
