# =============================================================================
# cell_shares.tcl : hold buffer and SLVT shares, utilization
# =============================================================================

set hold_limit_pct 10.0
set slvt_limit_pct 28.0

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_db $::env(CELL_DB)
set block [ord::get_db_block]
set level $::env(CELL_LEVEL)
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# -----------------------------------------------------------------------------
# Cells by kind
# -----------------------------------------------------------------------------
# Hold repair names its buffers hold<N>, and the HB delay cells are kept out
# of synthesis and every other repair, so either mark makes a hold buffer.
# Fill, decap and tap cells are no logic and count in no share.
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
set slvt_area 0.0
set tap_area 0.0
set blocks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr blocks
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]] || [string match HB* $name]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $area}]
    }
}
if {$cells == 0} {
    puts "cell_shares: no standard cells in $::env(CELL_DB)"
    exit 1
}

# Rows stand only where cells may go, outside the macros and their halos.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $square}]
}
if {$row_area <= 0} {
    puts "cell_shares: no rows in $::env(CELL_DB)"
    exit 1
}

# -----------------------------------------------------------------------------
# Table and verdict
# -----------------------------------------------------------------------------
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set utilization_pct [expr {100.0 * ($cell_area + $tap_area) / $row_area}]

set lines {}
lappend lines "Cell shares of the $level, $::env(CELL_DB)"
lappend lines ""
lappend lines [format "%-28s %9s %12s %9s %9s" figure cells "area um2" "share %" "limit %"]
lappend lines [format "%-28s %9d %12.1f %9s %9s" "logic cells" $cells $cell_area - -]
lappend lines [format "%-28s %9d %12.1f %9.2f %9s" "hold buffers (share of area)" $hold_cells $hold_area $hold_pct "< $hold_limit_pct"]
lappend lines [format "%-28s %9d %12.1f %9.2f %9s" "SLVT (share of cells)" $slvt_cells $slvt_area $slvt_pct "<= $slvt_limit_pct"]
lappend lines [format "%-28s %9s %12.1f %9.2f %9s" "utilization of rows" - $row_area $utilization_pct -]
lappend lines [format "%-28s %9d %12s %9s %9s" "macros" $blocks - - -]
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
