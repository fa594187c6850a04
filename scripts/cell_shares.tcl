# =============================================================================
# cell_shares.tcl : hold buffer and SLVT shares, utilization
# =============================================================================

set hold_limit_pct 10.0
set slvt_limit_pct 28.0
set level $::env(CELL_LEVEL)
set list_path $::env(CELL_LIST)

proc fail {message} {
    puts "cell_shares: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Cell list from the final database
# -----------------------------------------------------------------------------
# Without CELL_DB the list is read as it stands, so the shares can be judged
# in tclsh alone.
if {[info exists ::env(CELL_DB)]} {
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    read_db $::env(CELL_DB)
    set block [ord::get_db_block]
    set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]

    set listing [open $list_path w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [expr {[$master isBlock] ? "macro" : "cell"}]
        set area [expr {[$master getWidth] * [$master getHeight] / $square}]
        puts $listing [format "%s\t%s\t%s\t%.6f" $kind [$inst getName] [$master getName] $area]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $listing [format "row\t%s\t-\t%.6f" [$row getName] [expr {[$box dx] * [$box dy] / $square}]]
    }
    puts $listing "end"
    close $listing
}

# -----------------------------------------------------------------------------
# Cells by kind
# -----------------------------------------------------------------------------
# Classes follow the names that each flow step gives its cells.
proc cell_class {name master} {
    if {[string match TIE* $master]} {
        return tie
    }
    if {[regexp {^hold\d+$} $name] || [string match HB* $master]} {
        return hold
    }
    if {[regexp {^(input|output)\d+$} $name]} {
        return ports
    }
    if {[regexp {^(load_slew|max_length|fanout)\d+$} $name]} {
        return design
    }
    if {[regexp {^(rebuffer|remap|split|gate)\d+$} $name]} {
        return timing
    }
    if {[string match clk* $name]} {
        return clock
    }
    return logic
}

# Hold repair names its buffers hold<N>, and the HB delay cells are kept out
# of synthesis and every other repair, so either mark makes a hold buffer.
# Fill, decap and tap cells are no logic and count in no share.
if {[catch {open $list_path} handle]} {
    fail "no cell list $list_path"
}
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
set slvt_area 0.0
set tap_area 0.0
set row_area 0.0
set class_names {logic ports design timing hold clock tie}
foreach class $class_names {
    set class_cells($class) 0
}
set blocks 0
set ended 0
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line \t]
    if {$ended || ($line ne "end" && ([llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]))} {
        fail "$list_path:$number: unread line '$line'"
    }
    if {$line eq "end"} {
        set ended 1
        continue
    }
    lassign $fields kind name master area
    switch -- $kind {
        macro {
            incr blocks
        }
        row {
            set row_area [expr {$row_area + $area}]
        }
        cell {
            if {[string match FILLER* $master] || [string match DECAP* $master]} {
                continue
            }
            if {[string match TAPCELL* $master]} {
                set tap_area [expr {$tap_area + $area}]
                continue
            }
            incr cells
            set cell_area [expr {$cell_area + $area}]
            incr class_cells([cell_class $name $master])
            if {[regexp {^hold\d+$} $name] || [string match HB* $master]} {
                incr hold_cells
                set hold_area [expr {$hold_area + $area}]
            }
            if {[string match *_ASAP7_75t_SL $master]} {
                incr slvt_cells
                set slvt_area [expr {$slvt_area + $area}]
            }
        }
        default {
            fail "$list_path:$number: unread line '$line'"
        }
    }
}
close $handle
if {!$ended} {
    fail "$list_path stops before its end"
}
if {$cells == 0} {
    fail "no standard cells in $list_path"
}

# Rows stand only where cells may go, outside the macros and their halos.
if {$row_area <= 0} {
    fail "no rows in $list_path"
}

# -----------------------------------------------------------------------------
# Table and verdict
# -----------------------------------------------------------------------------
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set utilization_pct [expr {100.0 * ($cell_area + $tap_area) / $row_area}]
set source [expr {[info exists ::env(CELL_DB)] ? $::env(CELL_DB) : $list_path}]

set lines {}
lappend lines "Cell shares of the $level, $source"
lappend lines ""
lappend lines [format "%-28s %9s %12s %9s %9s" figure cells "area um2" "share %" "limit %"]
lappend lines [format "%-28s %9d %12.1f %9s %9s" "logic cells" $cells $cell_area - -]
lappend lines [format "%-28s %9d %12.1f %9.2f %9s" "hold buffers (share of area)" $hold_cells $hold_area $hold_pct "< $hold_limit_pct"]
lappend lines [format "%-28s %9d %12.1f %9.2f %9s" "SLVT (share of cells)" $slvt_cells $slvt_area $slvt_pct "<= $slvt_limit_pct"]
lappend lines [format "%-28s %9s %12.1f %9.2f %9s" "utilization of rows" - $row_area $utilization_pct -]
lappend lines [format "%-28s %9d %12s %9s %9s" "macros" $blocks - - -]
lappend lines ""
lappend lines [format "%-28s %9s" class cells]
set class_titles {
    logic  "synthesized logic"
    ports  "port buffers"
    design "slew and length repair"
    timing "setup repair"
    hold   "hold buffers"
    clock  "clock tree"
    tie    "tie cells"
}
foreach {class title} $class_titles {
    lappend lines [format "%-28s %9d" $title $class_cells($class)]
}
lappend lines ""
lappend lines "Hold buffers are the instances named hold<N> and the HB delay cells."
lappend lines "Shares leave out fill, decap and tap cells, and utilization counts taps."
lappend lines ""

set misses {}
if {$hold_pct >= $hold_limit_pct} {
    lappend misses [format "MISS hold buffers are %.2f%% of cell area" $hold_pct]
}
if {$slvt_pct > $slvt_limit_pct} {
    lappend misses [format "MISS SLVT cells are %.2f%% of cells" $slvt_pct]
}
if {[llength $misses]} {
    lappend lines {*}$misses
} else {
    lappend lines "PASS hold buffers and SLVT share"
}

set report [open $::env(CELL_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "cell_shares: report in $::env(CELL_REPORT)"
exit [expr {[llength $misses] ? 1 : 0}]
