# =============================================================================
# cts.tcl : slice clock tree, SRAM gate branch and timing repair
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl
source $::env(FLOW_COMMON)/sram_gates.tcl

# The stock estimate of clock wires (51 ohm/um) is near M3's. The tree is
# routed on M5 and above, so it takes M5's values.
set_wire_rc -clock -layer M5

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set clk_net [$block findNet clk]

# -----------------------------------------------------------------------------
# Clock gates in SLVT
# -----------------------------------------------------------------------------
# The RTL instantiates LVT gates. Behind them the macro pins led their flops
# by about 15 ps at SS but only 2 ps at FF, since LVT slows more at SS than
# the tree's SLVT buffers, and the SRAM pins left the slice's window. The
# same cell in SLVT scales as the tree does.
set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SLICE_ICG_CELL)} {
        $inst swapMaster [[ord::get_db] findMaster $::env(SLICE_ICG_CLOCK_CELL)]
        incr gate_count
    }
}
puts "cts: $gate_count clock gates in $::env(SLICE_ICG_CLOCK_CELL)"

# -----------------------------------------------------------------------------
# SRAM gates off the clock
# -----------------------------------------------------------------------------
# The tree builder would balance the SRAM gates' clock pins with the flops,
# which puts every macro clock pin after the flops that drive it. The gates
# leave clk here and get a branch of their own once the flop tree stands.
set gate_pairs [sram_gate_pairs]
foreach pair $gate_pairs {
    set term [[lindex $pair 0] findITerm CLK]
    if {[$term getNet] eq "NULL" || [[$term getNet] getName] ne "clk"} {
        error "cts: [[lindex $pair 0] getName] is not clocked by clk"
    }
    $term disconnect
}
puts "cts: [llength $gate_pairs] SRAM gates taken off clk"

# -----------------------------------------------------------------------------
# Flop tree
# -----------------------------------------------------------------------------
# The slice's own window is 40 ps of the 100 ps skew shared with the top.
# SLVT buffers bring the mean latency to the 200 ps budget; LVT ones gave
# 230 ps at SS. In the denser outline the builder's own clusters came out
# smaller and uneven (405 leaves), which spread the flops over 30 ps at SS,
# so the cluster size is given.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_size $::env(SLICE_CTS_CLUSTER_SIZE) -max_skew 35
set_propagated_clock [all_clocks]

# Estimates from the extraction rules came within 2 ps of the routed
# arrivals. The flow's wire values put the flops 13 ps and the SRAM macro
# pins 8 to 18 ps later than routing did, which spread the macros over 11 ps.
# The rules serve the root and branch below, and the repair keeps the flow's
# values.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Root of the flop tree
# -----------------------------------------------------------------------------
# The builder stands its root beside the compute gate, which global placement
# can leave in the middle of the die, 70 um from the clk port. That wire made
# the routed flops 17 ps later at SS than with the root near the port, and
# 7 ps later when a strong buffer drives the port as at the top. The root
# slides toward the port to the place that gives the earliest mean flop
# arrival at SS.
proc flop_arrivals {} {
    set times [lmap pin [clk_flop_pins] { sram_clock_arrival $pin slow }]
    return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
if {[llength [$clk_net getITerms]] != 1} {
    error "cts: clk drives [llength [$clk_net getITerms]] pins after the tree, not its root alone"
}
set tree_root [[lindex [$clk_net getITerms] 0] getInst]
lassign [$tree_root getLocation] start_x start_y
set end_x [expr {[[$block getCoreArea] xMax] - round(4.0 * $dbu) - [[$tree_root getMaster] getWidth]}]
set best {}
foreach share {0.0 0.2 0.4 0.6 0.8 1.0} {
    set x [expr {round($start_x + $share * ($end_x - $start_x))}]
    set y [expr {round($start_y + $share * ($port_y - $start_y))}]
    $tree_root setLocation $x $y
    estimate_parasitics -placement
    lassign [flop_arrivals] first mean last
    puts [format "cts: root %s at %.1f %.1f, flops at %.1f to %.1f, mean %.1f ps at SS" [$tree_root getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $first $last $mean]
    if {$best eq {} || $mean < [lindex $best 0]} {
        set best [list $mean $x $y]
    }
}
$tree_root setLocation [lindex $best 1] [lindex $best 2]
detailed_placement
estimate_parasitics -placement

proc branch_buffer {name master x y input} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc output_net {inst} {
    return [[$inst findITerm Y] getNet]
}

# -----------------------------------------------------------------------------
# Early leaves
# -----------------------------------------------------------------------------
# The builder leaves the leaves over the state SRAMs' address and data flops
# about 15 ps ahead of the median flop at SS. Each SRAM pin must lead the
# earliest of its flops at FF, so those leaves pulled the macros out of the
# slice's window. A leaf whose flops lie more than the allowance ahead of
# the median gets a delay stage at its input, twice at most.
proc leaf_arrivals {} {
    set leaves {}
    foreach pin [clk_flop_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq {}} {
            error "cts: no driver on the clock net [$net getName]"
        }
        dict lappend leaves $driver [sram_clock_arrival $pin slow]
    }
    return $leaves
}

set early_count 0
for {set pass 0} {$pass < 2} {incr pass} {
    set leaves [leaf_arrivals]
    set times  [lsort -real [concat {*}[dict values $leaves]]]
    set median [lindex $times [expr {[llength $times] / 2}]]
    dict for {leaf arrivals} $leaves {
        if {![string match clkbuf_* [$leaf getName]]} {
            continue
        }
        set mean  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$mean >= $median - $::env(SLICE_LEAF_EARLY)} {
            continue
        }
        lassign [$leaf getLocation] x y
        set feed [[$leaf findITerm A] getNet]
        [$leaf findITerm A] disconnect
        set stage [branch_buffer [$leaf getName]_early$pass $::env(SLICE_LEAF_DELAY_CELL) \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $feed]
        [$leaf findITerm A] connect [output_net $stage]
        incr early_count
    }
    detailed_placement
    estimate_parasitics -placement
}
lassign [flop_arrivals] first mean last
puts [format "cts: %d early leaf stages (median %.1f ps), flops at %.1f to %.1f, mean %.1f ps at SS" \
    $early_count $median $first $last $mean]

# -----------------------------------------------------------------------------
# SRAM gate branch
# -----------------------------------------------------------------------------
# The branch leaves the clk port net beside the port, ahead of the builder's
# root. A delay line there takes the stages that every gate needs, a drive
# buffer carries the clock to each column of gates, and each group of gates
# that lie together ends a delay line of its own. The lines are tuned to the
# aims of the macro clock pins below.
set drive_cell [lindex $::env(SLICE_GATE_DRIVE_CELLS) 0]
set delay_cell $::env(SLICE_GATE_DELAY_CELL)
set sram_lead  $::env(SLICE_SRAM_LEAD)
set core       [$block getCoreArea]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# A delay line of count stages from feed to the given input pins, stacked
# from x y towards the middle of the core. With no stage the pins hang on
# the feed itself.
proc build_line {name feed loads count x y} {
    global delay_cell core_mid_y
    set step [expr {$y < $core_mid_y ? 1.5 : -1.5}]
    set driver_net $feed
    set stages {}
    for {set stage 0} {$stage < $count} {incr stage} {
        set inst [branch_buffer ${name}_delay$stage $delay_cell $x [expr {$y + $step * $stage}] $driver_net]
        set driver_net [output_net $inst]
        lappend stages $inst
    }
    foreach term $loads {
        $term connect $driver_net
    }
    return $stages
}

proc remove_line {stages loads} {
    foreach term $loads {
        $term disconnect
    }
    foreach inst $stages {
        set net [output_net $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Each gate drives its macro through a buffer of its own. ICGx1 alone gave
# the macro's 25 fF clock pin a slew of over 300 ps at SS, past the macro's
# 227 ps limit.
set macro_buffers {}
foreach pair $gate_pairs {
    lassign $pair gate macro
    lassign [$gate getLocation] x y
    set buffer [branch_buffer [$gate getName]_drive [lindex $::env(SLICE_GATE_MACRO_CELLS) 0] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[$gate findITerm GCLK] getNet]]
    set term [$macro findITerm clk]
    $term disconnect
    $term connect [output_net $buffer]
    lappend macro_buffers $buffer
}

# Root of the branch beside the port
set root_x [expr {[$core xMax] / double($dbu) - 4.0}]
set root_y [expr {$port_y / double($dbu)}]
set root   [branch_buffer sram_clock_root $::env(SLICE_GATE_ROOT_CELL) $root_x $root_y $clk_net]
set trunk  [output_net $root]

# Groups of gates that lie within 6 um of each other, and columns of groups
# within 15 um in x
set groups {}
foreach pair $gate_pairs {
    lassign $pair gate macro
    lassign [$gate getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set found {}
    dict for {name group} $groups {
        if {abs($x - [dict get $group x]) + abs($y - [dict get $group y]) < 6.0} {
            set found $name
            break
        }
    }
    if {$found eq {}} {
        set found sram_clock_group[dict size $groups]
        dict set groups $found [dict create x $x y $y pairs {}]
    }
    dict with groups $found {
        lappend pairs $pair
    }
}

set columns {}
dict for {name group} $groups {
    set found {}
    dict for {column members} $columns {
        set first [lindex $members 0]
        if {abs([dict get $groups $first x] - [dict get $group x]) < 15.0} {
            set found $column
            break
        }
    }
    if {$found eq {}} {
        set found sram_clock_column[dict size $columns]
    }
    dict lappend columns $found $name
}

# Column drive buffers, each at the middle of its groups
dict for {column members} $columns {
    set xs [lmap name $members { dict get $groups $name x }]
    set ys [lmap name $members { dict get $groups $name y }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set drive [branch_buffer $column $drive_cell $x $y $trunk]
    foreach name $members {
        dict set groups $name feed [output_net $drive]
    }
    puts [format "cts: %s at %.1f %.1f feeds %s" $column $x $y $members]
}

# One stage in each group line and none in the shared line to start with
dict for {name group} $groups {
    set loads [lmap pair [dict get $group pairs] { [lindex $pair 0] findITerm CLK }]
    dict set groups $name loads $loads
    dict set groups $name count 1
    dict set groups $name stages [build_line $name [dict get $group feed] $loads 1 \
        [dict get $group x] [dict get $group y]]
}
set root_load    [list [$root findITerm A]]
set shared       {}
set shared_count 0

# Lateness of macro pins on their aims at SS, in ps, averaged over the pairs
# or, with worst, the largest.
# The aim moves with the FF arrival, which the branch scales less than the
# flop tree does: a pin too late at FF is aimed earlier at SS, by its own
# ratio of FF to SS arrival.
proc pair_error {pairs {worst 0}} {
    global aims
    set errors {}
    foreach pair $pairs {
        set macro_name [[lindex $pair 1] getName]
        set slow [sram_clock_arrival [get_pins $macro_name/clk] slow]
        set fast [sram_clock_arrival [get_pins $macro_name/clk] fast]
        if {$slow eq {} || $fast eq {}} {
            error "cts: no clk arrival at $macro_name/clk"
        }
        set aim  [dict get $aims $macro_name slow]
        set last [expr {$slow + ([dict get $aims $macro_name fast] - $fast) * $slow / $fast}]
        lappend errors [expr {$slow - min($aim, $last)}]
    }
    if {$worst} {
        return [tcl::mathfunc::max {*}$errors]
    }
    return [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
}

# -----------------------------------------------------------------------------
# Tuning of the branch at SS
# -----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement

# Aim of each macro pin at SS: the SRAM lead before the mean of the flops
# that drive the macro, but no earlier than the slice's window allows below
# the latest flop, since the window is judged over flops and macros alike.
# At FF the pin must keep a least lead on the earliest of those flops. The
# flop tree is final, so the aims are taken once.
set latest [tcl::mathfunc::max {*}[lmap pin [clk_flop_pins] { sram_clock_arrival $pin slow }]]
set floor  [expr {$latest - $::env(SLICE_CLOCK_WINDOW)}]
set aims {}
set macro_drivers {}
foreach pair $gate_pairs {
    set macro_name [[lindex $pair 1] getName]
    set drivers [sram_driver_pins $macro_name]
    if {![llength $drivers]} {
        error "cts: no flop drives $macro_name"
    }
    dict set macro_drivers $macro_name $drivers
    set slow [lmap pin $drivers { sram_clock_arrival $pin slow }]
    set fast [lmap pin $drivers { sram_clock_arrival $pin fast }]
    set aim  [expr {max([tcl::mathop::+ {*}$slow] / [llength $slow] - $sram_lead, $floor)}]
    set last [expr {[tcl::mathfunc::min {*}$fast] - $::env(SLICE_SRAM_FAST_LEAD)}]
    dict set aims $macro_name [dict create slow $aim fast $last]
    puts [format "cts: %-40s aim %.1f ps at SS, no later than %.1f ps at FF" $macro_name $aim $last]
}

# Stage counts first, in whole delay stages (about 25 ps). The lines are
# aimed 5 ps late, since the trim below can only make a stage faster. A
# group far from the port may need none, and its gates then hang on the
# column's own net.
set stage_delay 25.0
for {set round 0} {$round < 4} {incr round} {
    set wanted {}
    dict for {name group} $groups {
        set error [pair_error [dict get $group pairs]]
        set stages [dict get $group stages]
        set delay $stage_delay
        if {[llength $stages]} {
            set head_in  [sram_clock_arrival [get_pins [[lindex $stages 0] getName]/A] slow]
            set tail_out [sram_clock_arrival [get_pins [[lindex $stages end] getName]/Y] slow]
            set delay [expr {($tail_out - $head_in) / [llength $stages]}]
        }
        set total [expr {$shared_count + [dict get $group count] - int(round(($error - 5.0) / $delay))}]
        dict set wanted $name $total
        puts [format "cts: round %d %-18s error %+6.1f ps, stage %4.1f ps, %d + %d stages, wants %d" \
            $round $name $error $delay $shared_count [dict get $group count] $total]
    }

    # Stages that every group wants go to the shared line
    set changed 0
    set count [expr {max(0, [tcl::mathfunc::min {*}[dict values $wanted]] - 1)}]
    if {$count != $shared_count} {
        remove_line $shared $root_load
        set shared [build_line sram_clock_shared $clk_net $root_load $count [expr {$root_x - 3.0}] $root_y]
        set shared_count $count
        set changed 1
    }
    dict for {name group} $groups {
        set count [expr {max(0, [dict get $wanted $name] - $shared_count)}]
        if {$count != [dict get $group count]} {
            remove_line [dict get $group stages] [dict get $group loads]
            dict set groups $name stages [build_line $name [dict get $group feed] [dict get $group loads] $count \
                [dict get $group x] [dict get $group y]]
            dict set groups $name count $count
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

# Then the sizes: of the root, for the pin that is latest on its aim, of
# each column's drive, of each group's last stage, which spans about 10 ps,
# and of each macro's own buffer, which sets each pin of a group apart. The
# macro buffers keep to the stronger sizes, for the slew at the macro pin.
proc trim {inst cells pairs {worst 0}} {
    set best {}
    foreach cell $cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set error [pair_error $pairs $worst]
        if {$best eq {} || abs($error) < abs([lindex $best 1])} {
            set best [list $cell $error]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    return $best
}

lassign [trim $root $::env(SLICE_GATE_DRIVE_CELLS) $gate_pairs 1] cell error
puts [format "cts: %-18s drive %s, latest pin %+5.1f ps" [$root getName] $cell $error]
dict for {column members} $columns {
    set pairs [concat {*}[lmap name $members { dict get $groups $name pairs }]]
    lassign [trim [$block findInst $column] $::env(SLICE_GATE_DRIVE_CELLS) $pairs] cell error
    puts [format "cts: %-18s drive %s, error %+5.1f ps" $column $cell $error]
}
set trim_cells $::env(SLICE_GATE_TRIM_CELLS)
dict for {name group} $groups {
    if {![llength [dict get $group stages]]} {
        continue
    }
    lassign [trim [lindex [dict get $group stages] end] $trim_cells [dict get $group pairs]] cell error
    puts [format "cts: %-18s last stage %s, error %+5.1f ps" $name $cell $error]
}
foreach buffer $macro_buffers pair $gate_pairs {
    lassign [trim $buffer $::env(SLICE_GATE_MACRO_CELLS) [list $pair]] cell error
    puts [format "cts: %-60s %s, error %+5.1f ps" [$buffer getName] $cell $error]
}
detailed_placement
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The branch is built by hand, so repairs leave it.
set branch [list $root {*}$shared {*}$macro_buffers]
dict for {column members} $columns {
    lappend branch [$block findInst $column]
}
dict for {name group} $groups {
    lappend branch {*}[dict get $group stages]
}
foreach inst $branch {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[output_net $inst] getName]]
}
puts "cts: SRAM gate branch of [llength $branch] buffers, $shared_count in the shared line"

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now.
set ::clock_tree_built 1
set ::flow_input_hold_margin $::env(SLICE_INPUT_HOLD_MARGIN)
foreach sdc $::env(STAGE_SDC) {
    read_sdc $sdc
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set report $::env(REPORTS)/7_cts_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
report_clock_skew >> $report
set out [open $report a]
puts $out "latency_slow [format %.1f [mean_clock_arrival clk slow]]"
puts $out "latency_fast [format %.1f [mean_clock_arrival clk fast]]"
puts $out "setup_wns [format %.1f [worst_slack -max]]"
puts $out "setup_tns [format %.1f [total_negative_slack -max]]"
puts $out "hold_wns [format %.1f [worst_slack -min]]"
puts $out "hold_tns [format %.1f [total_negative_slack -min]]"

# Flop latency and the lead of every macro pin, midway arrivals, on the
# estimates that the tuning used
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement
set flop_pins [clk_flop_pins]
foreach scene {slow fast} {
    set times [lmap pin $flop_pins { sram_clock_arrival $pin $scene }]
    puts $out [format "latency_flops_%s %.1f %.1f %.1f (min mean max over %d flops)" $scene \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times] [llength $times]]
}
foreach scene {slow fast} {
    foreach pair $gate_pairs {
        lassign $pair gate macro
        set macro_name [$macro getName]
        set flops [lmap pin [dict get $macro_drivers $macro_name] { sram_clock_arrival $pin $scene }]
        set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        set gate_time  [sram_clock_arrival [get_pins [$gate getName]/CLK] $scene]
        set macro_time [sram_clock_arrival [get_pins $macro_name/clk] $scene]
        puts $out [format "sram_%s %-40s gate %6.1f macro %6.1f flops mean %6.1f earliest %6.1f lead %5.1f" $scene \
            $macro_name $gate_time $macro_time $mean [tcl::mathfunc::min {*}$flops] [expr {$mean - $macro_time}]]
    }
}
close $out
report_design_area
report_cell_usage -verbose > $::env(REPORTS)/7_cts_cells.rpt

save_stage $::env(STAGE_OUT) 1
