# =============================================================================
# eco_procs.tcl : shared procedures of the change 1 layout stages
# =============================================================================

# -----------------------------------------------------------------------------
# Change records
# -----------------------------------------------------------------------------
# Each stage lists what it made or touched, one kind, name and master a line.
proc read_changes {paths} {
    set changes [dict create logic {} removed {} clock {} scan {} repair {} net {}]
    foreach path $paths {
        set handle [open $path]
        foreach line [split [read $handle] \n] {
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            lassign [split $line \t] kind name
            if {![dict exists $changes $kind]} {
                error "eco: $path holds a row of kind '$kind'"
            }
            dict lappend changes $kind $name
        }
        close $handle
    }
    return $changes
}

proc write_changes {path script rows} {
    set handle [open $path w]
    puts $handle "# written by $script: kind, name, master"
    foreach row $rows {
        puts $handle [join $row \t]
    }
    close $handle
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Master, origin and orientation of every cell but fill
proc placements {block} {
    set state {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DECAP* $master] || [string match FILLER* $master]} {
            continue
        }
        dict set state [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Cells of an earlier snapshot that moved, changed master or went missing,
# less those named in skip
proc moved_cells {block before skip} {
    set moved {}
    dict for {name state} $before {
        if {[dict exists $skip $name]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
            lappend moved $name
        }
    }
    return $moved
}

# Only the given cells are legalized. Every other placed cell is locked for
# the run and takes its own status back after it.
proc legalize_only {block movable} {
    set free {}
    foreach inst $movable {
        dict set free [$inst getName] 1
    }
    set held {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {![dict exists $free [$inst getName]] && $status in {PLACED FIRM}} {
            lappend held $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    check_placement -verbose
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Groups of nearby cells by k-means on their centres. Each point is a cell
# and its x and y, and the groups come back with their centres.
proc clusters {points count} {
    set points [lsort -real -index 2 [lsort -real -index 1 $points]]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lrange [lindex $points [expr {(2 * $index + 1) * [llength $points] / (2 * $count)}]] 1 2]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set members [lrepeat [llength $centres] {}]
        foreach point $points {
            set best 0
            for {set index 1} {$index < [llength $centres]} {incr index} {
                if {[distance [lrange $point 1 2] [lindex $centres $index]] <
                    [distance [lrange $point 1 2] [lindex $centres $best]]} {
                    set best $index
                }
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set members [lsearch -all -inline -not -exact $members {}]
        set centres {}
        foreach group $members {
            lappend centres [list [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}] \
                [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]]
        }
    }
    return [list $centres $members]
}

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------
# Cells from a clock pin up to its port, through buffers and gates, and the
# port's name last
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [concat $path [[lindex $ports 0] getName]]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        lappend path [$driver getName]
        set next "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return [concat $path "-"]
}

# Nets at the bottom of the buffer tree below a clock net, each with its
# driver, the number of register and macro pins on it and its buffer depth
proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    for {set depth 0} {[llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            set driver ""
            set loads 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    set driver $inst
                } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    incr loads
                }
            }
            if {$loads && $driver ne ""} {
                lappend leaves [list $net $driver $loads $depth]
            }
        }
        set pending $next
    }
    return $leaves
}

# Register and macro clock pins behind a clock net, through buffers and gates
proc clock_sinks {net_name} {
    set sinks {}
    set frontier [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            set inst [get_cells -of_objects $pin]
            if {[regexp {^(BUF|ICG)} [get_property $inst ref_name]]} {
                set output [get_pins -of_objects $inst -filter "direction == output"]
                lappend next {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
            } else {
                lappend sinks $pin
            }
        }
        set frontier $next
    }
    return $sinks
}

# Rising edge at a pin, midway between early and late arrival
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\((clk|pclk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean, least and greatest arrival over pins, and their count
proc arrival_spread {pins scene} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $scene]
        if {$time eq {}} {
            error "eco: no rising clock edge at [get_full_name $pin] at $scene"
        }
        lappend times $time
    }
    if {![llength $times]} {
        error "eco: no clock pins to time at $scene"
    }
    set sum [tcl::mathop::+ {*}$times]
    list [expr {$sum / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}

# -----------------------------------------------------------------------------
# Timing repair confined to the patch
# -----------------------------------------------------------------------------
# Every start cell and every net whose pins the change left alone is held
# untouchable, so the resizer buffers and sizes only the patch. Buffers are
# never removed and logic is never rebuilt, since the record and the proof
# must find each patch cell in the layout. The new cells come back.
proc patch_repair {block patch_cells patch_nets setup_aim} {
    set cells {}
    foreach name $patch_cells {
        dict set cells $name 1
    }
    set nets {}
    foreach name $patch_nets {
        dict set nets $name 1
    }
    set before {}
    set held_cells {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
        if {![dict exists $cells [$inst getName]]} {
            lappend held_cells [$inst getName]
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![dict exists $nets [$net getName]] && ![$net isSpecial]} {
            lappend held_nets [$net getName]
        }
    }
    set_dont_touch [get_cells $held_cells]
    set_dont_touch [get_nets $held_nets]
    # The resizer shifts neighbours to make room where it sizes up, so the
    # other cells are locked as well.
    set locked {}
    foreach name $held_cells {
        set inst [$block findInst $name]
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            lappend locked $inst $status
            $inst setPlacementStatus LOCKED
        }
    }

    repair_design
    if {[worst_slack -max -corner slow] < $setup_aim} {
        repair_timing -setup -setup_margin $setup_aim -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
    }

    unset_dont_touch [get_cells $held_cells]
    unset_dont_touch [get_nets $held_nets]
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
    foreach name $patch_cells {
        if {[$block findInst $name] eq "NULL"} {
            error "eco: the repair removed $name of the patch"
        }
    }
    set made {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend made $inst
        }
    }
    return $made
}

# Slack and limit misses against the timing ECO's bars
proc patch_figures {} {
    dict create \
        setup_wns [worst_slack -max -corner slow] \
        hold_wns  [worst_slack -min -corner fast] \
        max_slew        [sta::max_slew_violation_count] \
        max_capacitance [sta::max_capacitance_violation_count] \
        max_fanout      [sta::max_fanout_violation_count]
}

proc patch_misses {figures setup_bar} {
    expr {[dict get $figures setup_wns] < $setup_bar || [dict get $figures max_slew] ||
          [dict get $figures max_capacitance] || [dict get $figures max_fanout]}
}

proc write_figures {report tag figures} {
    dict for {key value} $figures {
        puts $report [format "%-28s %s" ${tag}_$key [expr {[string match *_wns $key] ? [format %.1f $value] : $value}]]
    }
}
