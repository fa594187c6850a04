# =============================================================================
# sram_gates.tcl : SRAM clock gates, their places and clock arrivals
# =============================================================================

# -----------------------------------------------------------------------------
# Gate and macro pairs
# -----------------------------------------------------------------------------
# Each SRAM macro's clock pin is driven by a clock gate of its own, directly
# or, once the clock tree is built, through buffers that drive nothing else.
# Returns a list of {gate macro} instance pairs, found from the netlist.
proc sram_gate_pairs {} {
    set pairs {}
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock] || [[$macro getMaster] getName] eq "gdr_slice"} {
            continue
        }
        set clock_term [$macro findITerm clk]
        if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
            error "sram_gates: [$macro getName] has no clock net"
        }
        set net [$clock_term getNet]
        while 1 {
            set driver {}
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq {}} {
                error "sram_gates: clock of [$macro getName] is not driven by a clock gate"
            }
            if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
                error "sram_gates: [$driver getName] drives more than the clock of [$macro getName]"
            }
            if {![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
            if {$net eq "NULL"} {
                error "sram_gates: [$driver getName] before [$macro getName] has no input"
            }
        }
        if {![string match ICG* [[$driver getMaster] getName]]} {
            error "sram_gates: clock of [$macro getName] is not driven by a clock gate"
        }
        lappend pairs [list $driver $macro]
    }
    return $pairs
}

# -----------------------------------------------------------------------------
# Placement beside the clock pin
# -----------------------------------------------------------------------------
# The gate stands as near the macro's clock pin as a free row slot allows,
# outside the macro's halo on the side that the pin faces, and is fixed there
# before global placement, so that its output net is a short stub to the pin.
# The channel rows between SRAM columns end in endcaps and hold one gate
# each, so every row is searched and the slot clear of placed cells that
# lies nearest the pin wins.
proc place_sram_gates {halo} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set margin [expr {round($halo * $dbu)}]
    set reach  [expr {round(40.0 * $dbu)}]

    # Placed cells that a gate must not overlap: macros, taps, endcaps
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
            set box [$inst getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set placed 0
    foreach pair [sram_gate_pairs] {
        lassign $pair gate macro
        set macro_box [$macro getBBox]
        set pin_box [[$macro findITerm clk] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set width  [[$gate getMaster] getWidth]
        set height [[$gate getMaster] getHeight]
        set west [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])}]

        set best {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set row_y [$row_box yMin]
            if {abs($row_y + $height / 2 - $pin_y) > $reach} {
                continue
            }
            set origin [lindex [$row getOrigin] 0]
            set site   [[$row getSite] getWidth]

            # First site outside the halo, then outward until clear
            if {$west} {
                set limit [expr {[$macro_box xMin] - $margin - $width}]
                set x [expr {$origin + int(floor(double($limit - $origin) / $site)) * $site}]
                set step [expr {-$site}]
            } else {
                set limit [expr {[$macro_box xMax] + $margin}]
                set x [expr {$origin + int(ceil(double($limit - $origin) / $site)) * $site}]
                set step $site
            }
            for {set tries 0} {$tries < 40} {incr tries; incr x $step} {
                if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
                    continue
                }
                set clear 1
                foreach box $taken {
                    lassign $box x0 y0 x1 y1
                    if {$x < $x1 && $x0 < $x + $width && $row_y < $y1 && $y0 < $row_y + $height} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set distance [expr {abs($x + $width / 2 - $pin_x) + abs($row_y + $height / 2 - $pin_y)}]
                    if {$best eq {} || $distance < [lindex $best 0]} {
                        set best [list $distance $x $row_y [$row getOrient]]
                    }
                    break
                }
            }
        }
        if {$best eq {}} {
            error "sram_gates: no free row slot beside [$macro getName] for [$gate getName]"
        }

        lassign $best distance x y orient
        $gate setOrient $orient
        $gate setLocation $x $y
        $gate setPlacementStatus FIRM
        lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        puts [format "sram_gates: %-50s at %8.3f %8.3f, %5.2f um from the clock pin of %s" [$gate getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}] [$macro getName]]
        incr placed
    }
    return $placed
}

# -----------------------------------------------------------------------------
# Clock arrivals at gates, macros and flops
# -----------------------------------------------------------------------------
# Arrival of the rising clk edge at a pin, midway between early and late, as
# the latency figures of the flow count it. Empty where no clk edge arrives.
proc sram_clock_arrival {pin {scene {}}} {
    set scene_args [expr {$scene eq {} ? {} : [list -scene $scene]}]
    with_output_to_variable text { report_arrival {*}$scene_args -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

# Whether a timing instance is a macro. The timer's is_macro property is
# false for the fakeram views, so the database's master class decides.
proc sram_is_macro {inst} {
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    return [expr {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]}]
}

# Clock pins of the flops on clk, macros and clock gates left out
proc clk_flop_pins {} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[sram_is_macro $inst] || [string match ICG* [get_property $inst ref_name]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Clock pins of the flops whose outputs reach the macro's chip enable, write
# enable, address or write data. Ports carry no slash in their names.
proc sram_driver_pins {macro_name} {
    set inputs [get_pins -quiet [list $macro_name/ce_in $macro_name/we_in $macro_name/addr_in* $macro_name/wd_in*]]
    if {![llength $inputs]} {
        error "sram_gates: $macro_name has no ce_in, we_in, addr_in or wd_in pins"
    }
    set pins {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[string first / [get_full_name $start]] < 0} {
            continue
        }
        if {[sram_is_macro [get_cells -of_objects $start]]} {
            continue
        }
        lappend pins $start
    }
    return $pins
}
