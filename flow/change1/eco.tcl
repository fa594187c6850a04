# =============================================================================
# eco.tcl : change 1 on the routed top, patch and placement
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl
source [file dirname [info script]]/eco_procs.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set units   [$block getDbUnitsPerMicron]
set report  [open $::env(ECO_REPORT) w]

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------
# Fill goes now, so the new cells find free sites, and comes back after
# routing. The snapshot is taken ahead of the patch, so a patch that moves a
# start cell is caught as well.
remove_fillers
set start [placements $block]

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
source $::env(ECO_PATCH)
foreach list {change1_added change1_removed change1_nets} {
    if {![info exists ::$list]} {
        error "eco: $::env(ECO_PATCH) sets no ::$list"
    }
}

set listed {}
foreach name $::change1_added {
    if {[$block findInst $name] eq "NULL"} {
        error "eco: the patch lists $name as added, and the block has no such cell"
    }
    if {[dict exists $start $name]} {
        error "eco: the patch lists $name as added, and the start holds it"
    }
    dict set listed $name 1
}
set removed {}
foreach name $::change1_removed {
    if {[$block findInst $name] ne "NULL"} {
        error "eco: the patch lists $name as removed, and it is still there"
    }
    if {![dict exists $start $name]} {
        error "eco: the patch lists $name as removed, and the start has no such cell"
    }
    dict set removed $name 1
}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![dict exists $listed [$inst getName]]} {
        error "eco: the patch made [$inst getName] without listing it as added"
    }
}
dict for {name state} $start {
    if {[$block findInst $name] eq "NULL" && ![dict exists $removed $name]} {
        error "eco: the patch removed $name without listing it"
    }
}

# New cells take their supplies from the rules that the grid stage stored.
global_connect

# -----------------------------------------------------------------------------
# Input buffers
# -----------------------------------------------------------------------------
# Every data port of the top meets a buffer before any logic. Release 1.1
# left apb_pwdata[15:2] unread, so the patch's gates would load those ports
# directly. Each such port gets a buffer of the kind that the top's flow
# put at its other inputs.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
        continue
    }
    set direct 1
    foreach iterm $loads {
        if {![dict exists $listed [[$iterm getInst] getName]]} {
            set direct 0
        }
    }
    if {!$direct} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] \
        -buffer_name change1_input -net_name change1_input
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[llength [$net getITerms]] != 1 || ![string match change1_input* [$buffer getName]]} {
        error "eco: no input buffer on [$bterm getName]"
    }
    lappend ::change1_added [$buffer getName]
    dict set listed [$buffer getName] 1
    foreach iterm [$buffer getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
            lappend ::change1_nets [$pin_net getName]
        }
    }
    incr port_buffers
}
global_connect
puts $report [format "%-28s %d" port_buffers $port_buffers]

set added_masters {}
foreach name $::change1_added {
    dict incr added_masters [[[$block findInst $name] getMaster] getName]
}
set removed_masters {}
foreach name $::change1_removed {
    dict incr removed_masters [lindex [dict get $start $name] 0]
}
puts $report [format "%-28s %s" patch $::env(ECO_PATCH)]
puts $report [format "%-28s %d" cells_added [llength $::change1_added]]
puts $report [format "%-28s %d" cells_removed [llength $::change1_removed]]
puts $report [format "%-28s %d" nets_changed [llength [lsort -unique $::change1_nets]]]
foreach {kind masters} [list added $added_masters removed $removed_masters] {
    foreach master [lsort [dict keys $masters]] {
        puts $report [format "%-28s %-26s %5d" ${kind}_master $master [dict get $masters $master]]
    }
}

# -----------------------------------------------------------------------------
# Scan twins
# -----------------------------------------------------------------------------
# The twin is a quarter wider than the plain flop, so the new flops take it
# before they are placed, as in the release flow. Scan enable and the chains
# are joined in the clock and scan stage.
set cells {}
set twins 0
foreach name $::change1_added {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_.*)$} $master -> edge drive suffix]} {
        set twin [$db findMaster SDF${edge}x${drive}_$suffix]
        if {$twin eq "NULL"} {
            error "eco: $master of $name has no scan twin"
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        incr twins
    } elseif {[[$inst getMaster] isSequential]} {
        error "eco: new register $name ($master) has no scan twin"
    }
    lappend cells $inst
}
global_connect
puts $report [format "%-28s %d" scan_twins $twins]

# -----------------------------------------------------------------------------
# Places beside loads and drivers
# -----------------------------------------------------------------------------
# Each new cell goes to the median, on each axis, of the centres of its nets,
# each centre taken over the pins whose place is known: start cells and
# ports at once, new cells once an earlier pass has placed them. The median
# keeps a gate beside most of its pins where one net comes from far away, as
# a register leaf at the other end of the spine does. Clock nets are left
# out, since their leaves are chosen later.
set new {}
foreach inst $cells {
    dict set new [$inst getName] 1
}

proc net_centre {net self new known} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $self} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $known $name]} {
            lassign [dict get $known $name] x y
        } elseif {[dict exists $new $name]} {
            continue
        } else {
            lassign [centre $inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc median {values} {
    set values [lsort -real $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} {
        return [lindex $values $middle]
    }
    expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}
}

set known {}
for {set pass 0} {$pass < 12} {incr pass} {
    set next {}
    foreach inst $cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set point [net_centre $net $inst $new $known]
            if {$point ne {}} {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        if {[llength $xs]} {
            dict set next [$inst getName] [list [median $xs] [median $ys]]
        }
    }
    set known $next
}

foreach inst $cells {
    if {![dict exists $known [$inst getName]]} {
        error "eco: [$inst getName] reaches no placed cell or port"
    }
    lassign [dict get $known [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Legalization of the new cells alone
# -----------------------------------------------------------------------------
# Each new cell keeps a free site on either side, so that its pins stay
# reachable beside the held wires of its neighbours.
set padded [get_cells [lmap inst $cells { $inst getName }]]
set_placement_padding -instances $padded -left 1 -right 1
legalize_only $block $cells
set_placement_padding -instances $padded -left 0 -right 0

set moved [moved_cells $block $start $removed]
puts $report [format "%-28s %d" start_cells_moved [llength $moved]]
if {[llength $moved]} {
    close $report
    error "eco: [llength $moved] start cells moved or changed, first [lindex $moved 0]"
}

set total 0.0
set largest 0.0
foreach inst $cells {
    set shift [expr {[distance [centre $inst] [dict get $known [$inst getName]]] / $units}]
    set total [expr {$total + $shift}]
    set largest [expr {max($largest, $shift)}]
}
puts $report [format "%-28s %.2f" legal_shift_mean_um [expr {[llength $cells] ? $total / [llength $cells] : 0.0}]]
puts $report [format "%-28s %.2f" legal_shift_max_um $largest]

# -----------------------------------------------------------------------------
# Record and database
# -----------------------------------------------------------------------------
set rows {}
foreach inst $cells {
    lappend rows [list logic [$inst getName] [[$inst getMaster] getName]]
}
foreach name $::change1_removed {
    lappend rows [list removed $name [lindex [dict get $start $name] 0]]
}
foreach name [lsort -unique $::change1_nets] {
    lappend rows [list net $name -]
}
write_changes $::env(ECO_CHANGES) [info script] $rows

close $report
save_stage $::env(STAGE_OUT)
