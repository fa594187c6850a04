# =============================================================================
# query.tcl : netlist figures for the floorplan script
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Cell area, with every flop as its scan twin
# -----------------------------------------------------------------------------
set cell_area 0.0
set scan_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f}} \
            [string map {\\ \\\\} [$inst getName]] [$master getName] \
            [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QNx(\d)_(.*)$} [$master getName] -> edge drive suffix]} {
        set twin [$db findMaster SDF${edge}x${drive}_$suffix]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        incr flops
    }
    set scan_area [expr {$scan_area + $area}]
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [format {{"name": "%s", "direction": "%s"}} [string map {\\ \\\\} [$bterm getName]] [$bterm getIoType]]
}

foreach lib [$db getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set out [open $::env(QUERY_JSON) w]
puts $out "{"
puts $out "  \"cells\": [llength [$block getInsts]],"
puts $out "  \"flops\": $flops,"
puts $out [format {  "cell_area": %.3f,} $cell_area]
puts $out [format {  "scan_cell_area": %.3f,} $scan_area]
puts $out [format {  "site": [%.3f, %.3f],} [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}]]
puts $out "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $out "  \"ports\": \[\n    [join $ports ",\n    "]\n  \]"
puts $out "}"
close $out
