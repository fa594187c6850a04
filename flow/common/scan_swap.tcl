# =============================================================================
# scan_swap.tcl : replace flops by their scan twins
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# The twin has two more pins, so the flop is rebuilt under its own name
# rather than swapped in place. Flops with an asynchronous clear have no twin
# and stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_.*)$} $master -> edge drive suffix]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
            lappend kept "[$inst getName] ($master)"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# New instances take their supplies from the rules that the grid stage stored.
global_connect

puts "scan: $swapped flops swapped to scan flops"
foreach name $kept {
    puts "scan: kept $name"
}

save_stage $::env(STAGE_OUT)
