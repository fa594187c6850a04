# =============================================================================
# eco_repair.tcl : patch timing on estimated wires before routing
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl
source [file dirname [info script]]/eco_procs.tcl

set_dont_use $::env(STAGE_DONT_USE)
set_wire_rc -clock -layer M5

set block   [ord::get_db_block]
set changes [read_changes $::env(ECO_CHANGES)]
set report  [open $::env(ECO_REPORT) w]
set aim     $::env(ECO_SETUP_AIM)

# Patch cells and nets
set patch_cells [dict get $changes logic]
set patch_nets  [dict get $changes net]
foreach name $patch_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            lappend patch_nets [$net getName]
        }
    }
}
set patch_nets [lsort -unique $patch_nets]

# Estimated wires for every net
estimate_parasitics -placement
set before [patch_figures]
write_figures $report before $before
report_checks -path_delay max -corner slow -group_path_count 5 > $::env(REPORTS)/2_repair_before.rpt

# Buffering and sizing of the patch
set made {}
if {[patch_misses $before $aim]} {
    set made [patch_repair $block $patch_cells $patch_nets $aim]
}
set movable $made
foreach name $patch_cells {
    lappend movable [$block findInst $name]
}
legalize_only $block $movable
estimate_parasitics -placement
set after [patch_figures]
write_figures $report after $after
report_checks -path_delay max -corner slow -group_path_count 5 > $::env(REPORTS)/2_repair_after.rpt
puts $report [format "%-28s %d" repair_cells [llength $made]]

# Nets of the new cells and every patch net are routed next.
set rows {}
foreach inst $made {
    lappend rows [list repair [$inst getName] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend rows [list net [$net getName] -]
        }
    }
}
write_changes $::env(ECO_CHANGES_OUT) [info script] [lsort -unique $rows]

global_connect
close $report
save_stage $::env(STAGE_OUT)
