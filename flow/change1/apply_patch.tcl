# =============================================================================
# apply_patch.tcl : change 1 logic patch in a scratch session
# =============================================================================

read_db $::env(CHANGE1_DB)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

source $::env(CHANGE1_PATCH)

# -----------------------------------------------------------------------------
# Lists for the layout ECO
# -----------------------------------------------------------------------------
foreach list {::change1_added ::change1_removed ::change1_nets} {
    if {![info exists $list]} {
        error "apply_patch: the patch sets no $list"
    }
}

set faults 0
proc fault {message} {
    puts "apply_patch: $message"
    incr ::faults
}

foreach name $::change1_added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "added cell $name is missing"
        continue
    }
    if {[$inst getPlacementStatus] ne "NONE"} {
        fault "added cell $name is placed"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            fault "added cell $name has pin [[$iterm getMTerm] getName] open"
        }
    }
}

foreach name $::change1_removed {
    if {[$block findInst $name] ne "NULL"} {
        fault "removed cell $name is still there"
    }
}

# Every touched net keeps exactly one driver and at least one load.
foreach name $::change1_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fault "touched net $name is missing"
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        fault "touched net $name has $drivers drivers and $loads loads"
    }
}

set cells_after [llength [$block getInsts]]
set expected [expr {$cells_before + [llength $::change1_added] - [llength $::change1_removed]}]
if {$cells_after != $expected} {
    fault "$cells_after cells after the patch, $expected expected"
}

puts "apply_patch: [llength $::change1_added] cells added, [llength $::change1_removed] removed,\
      [llength $::change1_nets] nets touched, $cells_before cells before and $cells_after after"
if {$faults} {
    error "apply_patch: $faults faults in the patched database"
}

write_verilog $::env(CHANGE1_OUT)
