# =============================================================================
# views.tcl : engine abstract and timing views, and their check
# =============================================================================

# -----------------------------------------------------------------------------
# Timing view of one corner, abstract with the first
# -----------------------------------------------------------------------------
if {$::env(VIEW_STEP) eq "write"} {
    set corner $::env(VIEW_CORNER)
    set ::sdc_for_views 1
    source $::env(FLOW_COMMON)/open.tcl

    set_wire_rc -clock -layer M5
    # The timer keeps wire-free timing until the extraction is read back.
    set spef [file rootname $::env(VIEW_LIB)].spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    write_timing_model -library_name gdr_engine_$corner -cell_name gdr_engine $::env(VIEW_LIB)

    if {[info exists ::env(VIEW_LEF)]} {
        set block [ord::get_db_block]
        set m7    [[ord::get_db_tech] findLayer M7]

        # The grid leaves small supply pins where the M1, M2 and M6 rails
        # meet the die's east and west sides. The abstract takes the M7
        # straps in their place, so the chip joins the supplies only there.
        foreach net {VDD VSS} {
            set bterm [$block findBTerm $net]
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            foreach swire [[$block findNet $net] getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
                        continue
                    }
                    set bpin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $bpin $m7 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                    $bpin setPlacementStatus FIRM
                }
            }
        }
        write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    }
    exit 0
}

# -----------------------------------------------------------------------------
# Read back the abstract and views against the routed engine
# -----------------------------------------------------------------------------
set failures {}
proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        lappend ::failures $message
    }
}

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_db $::env(STAGE_DB)
read_lef $::env(VIEW_LEF)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster gdr_engine]
set out    [open $::env(VIEW_REPORT) w]

# Outline
set die [$block getDieArea]
set width  [$master getWidth]
set height [$master getHeight]
set units  [$block getDbUnitsPerMicron]
puts $out [format "%-26s %12.3f x %-10.3f um" "abstract outline" \
    [expr {double($width) / $units}] [expr {double($height) / $units}]]
expect {$width == [$die dx] && $height == [$die dy]} "outline differs from the die"

# Signal pins by side and layer, in the abstract and in the routed engine
proc edge_of {box width height} {
    if {[$box yMin] == 0}           { return south }
    if {[$box yMax] == $height}     { return north }
    if {[$box xMin] == 0}           { return west }
    if {[$box xMax] == $width}      { return east }
    return inside
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    dict incr lef_pins "[edge_of $box $width $height] [[$box getTechLayer] getName]"
}
set db_pins {}
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr port_count
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set box_edge [edge_of $box [$die xMax] [$die yMax]]
    dict incr db_pins "$box_edge [[$box getTechLayer] getName]"
}
foreach key [lsort [dict keys [dict merge $lef_pins $db_pins]]] {
    set lef_count [expr {[dict exists $lef_pins $key] ? [dict get $lef_pins $key] : 0}]
    set db_count  [expr {[dict exists $db_pins $key] ? [dict get $db_pins $key] : 0}]
    puts $out [format "%-26s %8d pins, %d in the database" "signal pins $key" $lef_count $db_count]
    expect {$lef_count == $db_count} "signal pins $key: $lef_count against $db_count"
    expect {[lindex $key 0] in {north south}} "signal pins $key off the north and south ends"
}
expect {[dict size $lef_pins] > 0} "no signal pins"

# Supply pins, one rectangle for each M7 strap
foreach {net use} {VDD POWER VSS GROUND} {
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7"} {
                incr straps
            }
        }
    }
    set mterm [$master findMTerm $net]
    set shapes {}
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr shapes [[$box getTechLayer] getName]
            }
        }
        expect {[$mterm getSigType] eq $use} "$net is not a $use pin"
    }
    puts $out [format "%-26s %8s shapes %s, %d M7 straps" "supply pin $net" \
        [expr {$mterm eq "NULL" ? "no" : ""}] $shapes $straps]
    expect {$mterm ne "NULL"} "no $net pin"
    expect {$straps > 0 && $shapes eq [list M7 $straps]} "$net pin shapes $shapes against $straps M7 straps"
}

# Obstructions
set blocked {}
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
puts $out [format "%-26s %s" "obstructed layers" $blocked]
expect {"M7" in $blocked && "M1" in $blocked} "obstructions miss M1 or M7"

# Timing views. The clock-to-output arcs are read from the file's text, at
# the least slew and load of each late table: the early ones carry an sdf_cond.
proc clock_to_output {file} {
    set channel [open $file]
    set delays {}
    set in_cell_rise 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set related ""
            set type ""
            set early 0
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line - value]} {
            set related $value
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line - value]} {
            set type $value
        } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
            set early 1
        } elseif {[regexp {^\s*cell_rise\s*\(} $line]} {
            set in_cell_rise 1
        } elseif {$in_cell_rise && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line - value]} {
            set in_cell_rise 0
            if {$related eq "clk" && $type eq "rising_edge" && !$early} {
                lappend delays $value
            }
        }
    }
    close $channel
    return $delays
}

set worst {}
set areas {}
foreach corner {slow typ fast} {
    set file $::env(VIEW_LIB_[string toupper $corner])
    read_liberty $file
    set cell [get_lib_cells gdr_engine_$corner/gdr_engine]
    set area [get_property $cell area]
    set pins [llength [get_lib_pins gdr_engine_$corner/gdr_engine/*]]
    set delays [lsort -real [clock_to_output $file]]
    set worst_delay [expr {[llength $delays] ? [lindex $delays end] : "none"}]
    dict set worst $corner $worst_delay
    puts $out [format "%-26s %12.1f um2, %d pins, %d clk-to-output arcs, largest %s ps" \
        "timing view $corner" $area $pins [llength $delays] $worst_delay]
    dict set areas $corner $area
    expect {$area > 0 && $area <= [$die area] / double($units * $units)} "$corner view area $area"
    expect {$area == [dict get $areas slow]} "$corner view area $area against [dict get $areas slow] at SS"
    expect {$pins == $port_count} "$corner view has $pins pins against $port_count ports"
    expect {[llength $delays] > 0} "$corner view has no clock-to-output arc"
}
if {[string is double -strict [dict get $worst fast]] && [string is double -strict [dict get $worst slow]]} {
    expect {[dict get $worst fast] < [dict get $worst slow]} "FF clock-to-output is not below the SS one"
}

if {[llength $failures]} {
    puts $out "FAIL"
    foreach failure $failures {
        puts $out "  $failure"
    }
} else {
    puts $out "PASS"
}
close $out
exit [expr {[llength $failures] > 0}]
