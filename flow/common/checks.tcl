# =============================================================================
# checks.tcl : stop on constraint, macro and supply faults
# =============================================================================

set block  [ord::get_db_block]
set faults {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock }
if {[string trim $unconstrained] ne ""} {
    lappend faults "unconstrained or unclocked pins:\n$unconstrained"
}

# open.tcl counts the patterns that matched nothing while it read the SDC.
if {[info exists ::sdc_unmatched] && [llength $::sdc_unmatched]} {
    lappend faults "constraints that match nothing: [join $::sdc_unmatched {, }]"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        lappend faults "macro $name is off the site grid"
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name $box]
}

# -----------------------------------------------------------------------------
# Supplies, with the grid judged before legal placement
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply -floorplanning} message]} {
        lappend faults "supply $supply: $message"
    }
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "check: $fault"
    }
    error "checks: [llength $faults] faults"
}
puts "checks: constraints, macros and supplies clean"
