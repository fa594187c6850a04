# =============================================================================
# gate_arrivals.tcl : SRAM gate and macro clock arrivals, one corner
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/sram_gates.tcl

# The timer keeps wire-free timing until the extraction is read back.
set spef [file rootname $::env(ARRIVAL_TSV)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

proc number {value} {
    return [expr {$value eq {} ? "-" : [format %.2f $value]}]
}

set out [open $::env(ARRIVAL_TSV).part w]
puts $out "corner\t$::env(ARRIVAL_CORNER)"

# -----------------------------------------------------------------------------
# Flops on clk
# -----------------------------------------------------------------------------
set times {}
foreach pin [clk_flop_pins] {
    set time [sram_clock_arrival $pin]
    if {$time eq {}} {
        error "gate_arrivals: no clk arrival at [get_full_name $pin]"
    }
    lappend times $time
}
if {![llength $times]} {
    error "gate_arrivals: no flop on clk"
}
puts $out [format "flops\t%d\t%.2f\t%.2f\t%.2f" [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]

# -----------------------------------------------------------------------------
# Each gate, its macro and the flops that drive the macro
# -----------------------------------------------------------------------------
foreach pair [sram_gate_pairs] {
    lassign $pair gate macro
    set macro_name [$macro getName]
    set drivers {}
    foreach pin [sram_driver_pins $macro_name] {
        set time [sram_clock_arrival $pin]
        if {$time eq {}} {
            error "gate_arrivals: no clk arrival at [get_full_name $pin], which drives $macro_name"
        }
        lappend drivers $time
    }
    set mean {}
    set earliest {}
    if {[llength $drivers]} {
        set mean [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers]}]
        set earliest [tcl::mathfunc::min {*}$drivers]
    }
    puts $out [join [list pair [$gate getName] $macro_name \
        [number [sram_clock_arrival [get_pins [$gate getName]/CLK]]] \
        [number [sram_clock_arrival [get_pins $macro_name/clk]]] \
        [llength $drivers] [number $mean] [number $earliest]] \t]
}
puts $out "end"
close $out
file rename -force $::env(ARRIVAL_TSV).part $::env(ARRIVAL_TSV)
