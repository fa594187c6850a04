# =============================================================================
# flat_timing.tcl : extraction and flat timing of the routed levels
# =============================================================================

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
set out $::env(FLAT_OUT)

# -----------------------------------------------------------------------------
# Netlist and parasitics of one level
# -----------------------------------------------------------------------------
if {$::env(FLAT_STEP) eq "extract"} {
    read_db $::env(FLAT_DB)
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_verilog $out/final.v
    write_spef $out/final.spef
    exit 0
}

# -----------------------------------------------------------------------------
# Views, netlists and parasitics
# -----------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_LIBS_FAST) {
    read_liberty -corner fast $lib
}

foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
# Each copy of the slice keeps its own instance, so that its SPEF can be read
# under that instance's path.
link_design -hier $::env(FLAT_TOP)

foreach {path corner spef} $::env(FLAT_PARASITICS) {
    if {$path eq "-"} {
        read_spef -corner $corner $spef
    } else {
        read_spef -corner $corner -path $path $spef
    }
}

# -----------------------------------------------------------------------------
# Constraints of the mode, on the built tree
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set mode   $::env(FLAT_MODE)

# In shift mode scan_en holds every scan flop on its scan input, so its
# functional D pin captures nothing. This timer does not cut the D arcs of
# the scan flops by case analysis, as the sign-off timer does, so their D
# pins are taken out of the shift session here.
if {$mode eq "shift"} {
    set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == D"]
}
set result [open $out/timing_$mode.tsv w]

# A driver without parasitics counts only where its net has a load. Spare
# outputs of adders, for one, drive nets of their own with nothing on them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found (\d+) partially} $annotation -> count drivers partial]} {
    error "flat_timing: no parasitic annotation count in:\n$annotation"
}
set names [lmap {line name} [regexp -all -inline -line {^[ \t]+(\S+)$} $drivers] { set name }]
if {[llength $names] != $count} {
    error "flat_timing: $count drivers without parasitics, [llength $names] listed"
}
set listing [open $out/unannotated_$mode.txt w]
set loaded 0
foreach name $names {
    set pin [get_pins -quiet $name]
    set loads 1
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
        set loads [llength [get_ports -quiet -of_objects $net]]
        if {[llength $net]} {
            incr loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
        }
    }
    puts $listing "$name\t$loads"
    if {$loads} {
        incr loaded
    }
}
close $listing
puts $result "annotation\t$loaded\t$partial"

# -----------------------------------------------------------------------------
# Slack by corner and check
# -----------------------------------------------------------------------------
foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        set ends $out/failing_${mode}_${corner}_$check.txt
        report_checks -path_delay $side -corner $corner -slack_max 0 -group_path_count 1000000 \
            -endpoint_path_count 1 -format end > $ends
        set failing 0
        set handle [open $ends]
        foreach line [split [read $handle] \n] {
            if {[string match "*(VIOLATED)*" $line]} {
                incr failing
            }
        }
        close $handle
        set wns [worst_slack -$side -corner $corner]
        set tns [total_negative_slack -$side -corner $corner]
        puts $result [format "slack\t%s\t%s\t%.2f\t%.2f\t%d" $corner $check $wns $tns $failing]
        report_checks -path_delay $side -corner $corner -group_path_count 5 -format full_clock_expanded \
            > $out/paths_${mode}_${corner}_$check.txt
    }
}

# -----------------------------------------------------------------------------
# Clock arrival at every register and SRAM on clk
# -----------------------------------------------------------------------------
# Each line holds the early and late arrival of the rising edge, derates in.
set sinks [open $out/clock_$mode.tsv w]
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    foreach corner {slow fast} {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set early -
            set late -
        }
        puts $sinks "[get_full_name $pin]\t$master\t$corner\t$early\t$late"
    }
}
puts $sinks "end"
close $sinks

# -----------------------------------------------------------------------------
# SRAM clock gates, macros and the flops that drive them
# -----------------------------------------------------------------------------
# Each line holds a macro's clock pin, the clock pin of the gate behind it and
# that of the earliest flop that drives it, with the early and late arrival
# of each at one corner. A pin that cannot be found is written as "-".
proc clk_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {- -}
    }
    return [list $early $late]
}

proc midpoint {times} {
    lassign $times early late
    return [expr {$early eq "-" ? 1e9 : ($early + $late) / 2.0}]
}

# Back from the macro's clock pin through buffers to the gate
proc gate_clock_pin {macro_pin} {
    set pin $macro_pin
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return -
        }
        set cell [get_cells -of_objects $driver]
        set ref  [get_property $cell ref_name]
        if {[string match ICG* $ref]} {
            return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        }
        if {![string match BUF* $ref]} {
            return -
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return -
}

if {$mode eq "func"} {
    set srams [open $out/sram_clock_$mode.tsv w]
    foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
        set name      [get_full_name $macro]
        set macro_pin [get_pins -of_objects $macro -filter "lib_pin_name == clk"]
        set gate_pin  [gate_clock_pin $macro_pin]

        set inputs [get_pins -of_objects $macro -filter "direction == input"]
        set inputs [lsearch -all -inline -not -exact $inputs $macro_pin]
        set drivers {}
        foreach start [get_fanin -to $inputs -flat -startpoints_only] {
            if {[get_property $start is_port]} {
                continue
            }
            set ref [get_property [get_cells -of_objects $start] ref_name]
            if {![string match fakeram* $ref] && ![string match ICG* $ref]} {
                lappend drivers $start
            }
        }

        foreach corner {slow fast} {
            set gate_times [expr {$gate_pin eq "-" ? {- -} : [clk_arrival $gate_pin $corner]}]
            set flop_pin -
            set flop_times {- -}
            foreach driver $drivers {
                set times [clk_arrival $driver $corner]
                if {$flop_pin eq "-" || [midpoint $times] < [midpoint $flop_times]} {
                    set flop_pin $driver
                    set flop_times $times
                }
            }
            puts $srams [join [list $name [expr {$gate_pin eq "-" ? "-" : [get_full_name $gate_pin]}] $corner \
                {*}$gate_times {*}[clk_arrival $macro_pin $corner] \
                [expr {$flop_pin eq "-" ? "-" : [get_full_name $flop_pin]}] {*}$flop_times [llength $drivers]] \t]
        }
    }
    puts $srams "end"
    close $srams
}

puts $result "end"
close $result
