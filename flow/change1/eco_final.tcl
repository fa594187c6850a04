# =============================================================================
# eco_final.tcl : final database of change 1, start cells released
# =============================================================================

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_db $::env(STAGE_DB)
source $::env(FLOW_COMMON)/save.tcl

# The route stage held the start cells FIRM through the timing ECO, and each
# of them goes back to PLACED. The SRAMs and slices keep their own status.
set handle [open $::env(ECO_HELD)]
set names [split [string trimright [read $handle] \n] \n]
close $handle

set block [ord::get_db_block]
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "FIRM"} {
        error "eco_final: held cell $name is gone or no longer FIRM"
    }
    $inst setPlacementStatus PLACED
}
puts "eco_final: [llength $names] start cells PLACED again"

save_stage $::env(STAGE_OUT) 1
