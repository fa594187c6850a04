# =============================================================================
# place.tcl : top repair and detailed placement
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl

# Repairs keep to the cells that synthesis may use: the weak xp sizes and
# the delay cells stay out until hold repair.
set_dont_use $::env(STAGE_DONT_USE)

# The spine groups have done their work in global placement. The legalizer
# keeps every other cell out of a region, so the groups are dissolved to let
# repair buffers stand where their wires need them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Resets and wide enables reach thousands of pins across the die. A fanout
# bound lets repair build them as trees rather than long chains.
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]

# Every data port gets its own buffer at the pin, so no port drives logic
# across the spine.
buffer_ports -inputs -outputs

# Later repairs must keep that buffer. Hold repair at the tree had put a
# second buffer on out_ready's port net, and setup repair after routing then
# removed both, which left the port driving logic. Each data port's net that
# meets only its buffer is held from here on, with that buffer, and repairs
# buffer beyond them. The clock ports feed the tree and are left to it.
set held_ports 0
set unheld {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[lsearch -exact {clk pclk} [$bterm getName]] >= 0} {
    continue
  }
  set iterms [$net getITerms]
  set master [expr {[llength $iterms] == 1 ? [[[lindex $iterms 0] getInst] getMaster] : "NULL"}]
  if {$master eq "NULL" || [$master isBlock] || ![string match BUF* [$master getName]]} {
    lappend unheld [$bterm getName]
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  set_dont_touch [get_cells [[[lindex $iterms 0] getInst] getName]]
  incr held_ports
}
puts "place: ports without a buffer of their own, not held: [llength $unheld] ([join $unheld { }])"
puts "place: $held_ports port nets and their buffers held"

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set report $::env(REPORTS)/6_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $report
report_checks -path_delay max -group_path_count 200 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
# Rows stand only in the spine and the end regions, so cells over rows is
# the spine's utilization.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set out [open $report a]
puts $out "wns [format %.1f [worst_slack -max]]"
puts $out "tns [format %.1f [total_negative_slack -max]]"
puts $out "row_area_um2 [format %.0f [expr {$row_area / 1e6}]]"
puts $out "cell_area_um2 [format %.0f [expr {$cell_area / 1e6}]]"
puts $out "spine_utilization_pct [format %.1f [expr {100.0 * $cell_area / $row_area}]]"
close $out
report_design_area
report_cell_usage -verbose > $::env(REPORTS)/6_place_cells.rpt

save_stage $::env(STAGE_OUT) 1
