# =============================================================================
# save.tcl : write a stage's database, DEF and netlist
# =============================================================================

proc save_stage {prefix {netlist 0}} {
    write_db $prefix.odb
    write_def $prefix.def
    if {$netlist} {
        write_verilog $prefix.v
    }
}
