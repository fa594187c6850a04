# =============================================================================
# eco_picture.tcl : layout picture around the change 1 cells
# =============================================================================

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
source [file dirname [info script]]/eco_procs.tcl

set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set changes [read_changes $::env(PICTURE_CHANGES)]

# -----------------------------------------------------------------------------
# Area of the new cells
# -----------------------------------------------------------------------------
set boxes {}
foreach name [concat [dict get $changes logic] [dict get $changes clock] [dict get $changes scan]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_picture: no cell $name in $::env(PICTURE_DEF)"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set margin [expr {5 * $units}]
set area [list \
    [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin) / double($units)}] \
    [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin) / double($units)}] \
    [expr {([tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin) / double($units)}] \
    [expr {([tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin) / double($units)}]]
puts "eco_picture: area $area um"

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# Selections draw only with the GUI loaded, so this runs under openroad -gui
# offscreen. The patch's cells take the first highlight colour, and the
# clock and scan enable buffers the second. A name is a pattern there, so its brackets and escapes
# each match as any one character.
foreach {kind group} {logic 0 clock 1 scan 1} {
    foreach name [dict get $changes $kind] {
        select -type Inst -name [string map {\\ ? [ ? ] ?} $name] -highlight $group
    }
}
gui::clear_selections
save_image -area $area -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE_PNG)
exit
