# =============================================================================
# cts.tcl : top clock trunk, SRAM gate branch, leaf trees, repair
# =============================================================================

# Input hold is padded past the budget (see the constraints).
set ::flow_input_hold_margin $::env(TOP_INPUT_HOLD_MARGIN)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl
source $::env(FLOW_COMMON)/sram_gates.tcl

set_dont_use $::env(STAGE_DONT_USE)
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set trunk_cell $::env(TOP_CTS_TRUNK_CELL)
set delay_cell $::env(TOP_CTS_DELAY_CELL)
set spine_x    [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
proc clock_buffer {name master x y input} {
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

# Arrival of the rising clk edge at a pin, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\((clk|pclk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins scene} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set time [clock_arrival $pin $scene]
        if {$time ne {}} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [expr {$sum / $count}]
}

# The ideal latencies of the constraints stand until the tree is built, and
# a latency left on a pin would hide the tree from the timer there.
unset_clock_latency [all_clocks]
unset_clock_latency [get_pins u_slice*/clk]

# -----------------------------------------------------------------------------
# Sinks of clk
# -----------------------------------------------------------------------------
# The SRAM clock gates are ICG cells like the flop gates, so they are told
# apart by the macros they drive.
set sram_pairs [sram_gate_pairs]
set sram_gates [lmap pair $sram_pairs { [lindex $pair 0] getName }]

set clk_net [$block findNet clk]
set slice_pins {}
set gate_terms {}
set leaf_terms {}
foreach term [$clk_net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend slice_pins $term
    } elseif {[$inst getName] in $sram_gates} {
        lappend gate_terms $term
    } else {
        lappend leaf_terms $term
    }
    $term disconnect
}
puts "cts: [llength $slice_pins] slice clock pins, [llength $gate_terms] SRAM gates, [llength $leaf_terms] top sinks"
if {[llength $gate_terms] != $::env(TOP_SRAM_GATES)} {
    error "cts: [llength $gate_terms] SRAM gates on clk, not $::env(TOP_SRAM_GATES)"
}

# -----------------------------------------------------------------------------
# Trunk from the clk pin down the spine
# -----------------------------------------------------------------------------
# Taps stand level with each pair's slice clock pins. A centre buffer between
# pairs 1 and 2 feeds a buffer between each two pairs, which feeds their taps,
# so every pair is the same distance down the trunk.
set tap_y {}
for {set pair 0} {$pair < 4} {incr pair} {
    set term [[$block findInst u_slice[expr {2 * $pair}]] findITerm clk]
    set box [$term getBBox]
    lappend tap_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set port_box [[[$block findBTerm clk] getBPins] getBBox]
set port_y   [expr {[$port_box yMin] / double($dbu)}]
set centre_y [expr {([lindex $tap_y 1] + [lindex $tap_y 2]) / 2.0}]

set root [clock_buffer clk_root $trunk_cell $spine_x [expr {$port_y - 8.0}] $clk_net]
set trunk [list $root]

# Repeaters every 140 um or so on the way to the centre
set span  [expr {$port_y - 8.0 - $centre_y}]
set steps [expr {int(ceil($span / $::env(TOP_CTS_REPEATER_SPAN)))}]
set driver $root
for {set step 1} {$step < $steps} {incr step} {
    set y [expr {$port_y - 8.0 - $span * $step / $steps}]
    set driver [clock_buffer clk_trunk$step $trunk_cell $spine_x $y [output_net $driver]]
    lappend trunk $driver
}
set centre [clock_buffer clk_centre $trunk_cell $spine_x $centre_y [output_net $driver]]
lappend trunk $centre

set taps {}
foreach {half first second} {north 0 1 south 2 3} {
    set y [expr {([lindex $tap_y $first] + [lindex $tap_y $second]) / 2.0}]
    set branch [clock_buffer clk_$half $trunk_cell $spine_x $y [output_net $centre]]
    lappend trunk $branch
    foreach pair [list $first $second] {
        set tap [clock_buffer clk_tap$pair $trunk_cell $spine_x [lindex $tap_y $pair] [output_net $branch]]
        lappend trunk $tap
        dict set taps $pair $tap
        foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            foreach term $slice_pins {
                if {[[$term getInst] getName] eq "u_slice$index"} {
                    $term connect [output_net $tap]
                }
            }
        }
    }
}

# The north end holds the prep unit and the SRAMs, above pair 0. Its tap
# shares the trunk with pairs 0 and 1, so that paths between the north end
# and the pairs lose little to OCV on clock branches of their own. A feed
# buffer beside the north branch drives the long wire up to it, which on
# the branch's own net made pair 0 late by 22 ps.
set north_branch [$block findInst clk_north]
set north_feed [clock_buffer clk_north_feed $trunk_cell [expr {$spine_x + 4.0}] \
    [expr {[lindex [$north_branch getLocation] 1] / double($dbu)}] [output_net $centre]]
lappend trunk $north_feed
set north_y [expr {$port_y - $::env(TOP_CTS_NORTH_DEPTH)}]
set north_tap [clock_buffer clk_tap_north $trunk_cell [expr {$spine_x + 4.0}] $north_y \
    [output_net $north_feed]]
lappend trunk $north_tap
dict set taps north $north_tap

# The clock gates sit deeper behind their delay lines than the flops do, so
# their tap hangs on the trunk's last repeater, ahead of the centre.
set macro_tap [clock_buffer clk_tap_macro $trunk_cell [expr {$spine_x + 4.0}] \
    [expr {[lindex [$driver getLocation] 1] / double($dbu)}] [output_net $driver]]
lappend trunk $macro_tap
dict set taps macro $macro_tap

# -----------------------------------------------------------------------------
# Delay lines and leaf nets
# -----------------------------------------------------------------------------
# The top's own sinks sit at the far end of a delay line from their tap, so
# that they arrive with the flops inside the slices, which lie the slice's
# own tree behind its clock pin. Each top sink joins the tap nearest in y.
set groups {}
proc new_group {name tap x y stages} {
    global groups delay_cell
    if {$stages < 1} {
        error "cts: group $name needs a delay stage"
    }
    set driver $tap
    set chain {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set driver [clock_buffer ${name}_delay$stage $delay_cell $x [expr {$y - 1.5 * $stage}] [output_net $driver]]
        lappend chain $driver
    }
    set output [output_net $driver]
    odb::dbNet_destroy $output
    set leaf [odb::dbNet_create [ord::get_db_block] ${name}_leaf]
    $leaf setSigType CLOCK
    [$driver findITerm Y] connect $leaf
    dict set groups $name [dict create tap $tap chain $chain leaf $leaf serial $stages]
}

set stages [dict create {*}$::env(TOP_CTS_STAGES)]
for {set pair 0} {$pair < 4} {incr pair} {
    new_group clk_pair$pair [dict get $taps $pair] [expr {$spine_x - 6.0}] [lindex $tap_y $pair] \
        [dict get $stages pair]
}
new_group clk_north [dict get $taps north] [expr {$spine_x - 6.0}] $north_y [dict get $stages north]
new_group clk_gate  [dict get $taps macro] [expr {$spine_x - 12.0}] $north_y [dict get $stages gate]
new_group clk_sram  [dict get $taps macro] [expr {$spine_x + 10.0}] $north_y [dict get $stages sram]

set leaf_y [dict create]
for {set pair 0} {$pair < 4} {incr pair} {
    dict set leaf_y clk_pair$pair [lindex $tap_y $pair]
}
dict set leaf_y clk_north [expr {($north_y + [lindex $tap_y 0]) / 2.0 + 20.0}]

set gate_inst {}
foreach term $leaf_terms {
    set inst [$term getInst]
    set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    set best {}
    set nearest 1e9
    dict for {name tap_level} $leaf_y {
        set distance [expr {abs($y - $tap_level)}]
        if {$name eq "clk_north"} {
            set distance [expr {$y > $tap_level ? 0.0 : $distance}]
        }
        if {$distance < $nearest} {
            set nearest $distance
            set best $name
        }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set best clk_gate
        lappend gate_inst $inst
    }
    $term connect [dict get $groups $best leaf]
}

# -----------------------------------------------------------------------------
# SRAM gate branch
# -----------------------------------------------------------------------------
# The builder would balance the SRAM gates with the flops, so their branch is
# built here from placed buffers and left out of the builder. A root above
# the spine feeds one buffer in each channel of the macro row, which drives
# the gates of that channel.
set sram_leaf [dict get $groups clk_sram leaf]
set gate_rows [lmap term $gate_terms { expr {[lindex [[$term getInst] getLocation] 1] / double($dbu)} }]
set sram_root [clock_buffer clk_sram_root $trunk_cell $spine_x \
    [expr {([tcl::mathfunc::min {*}$gate_rows] + [tcl::mathfunc::max {*}$gate_rows]) / 2.0}] $sram_leaf]
set sram_branch [list $sram_root]

# A channel is known by the number of macros west of it.
set channels [dict create]
foreach term $gate_terms {
    set gate_x [lindex [[$term getInst] getLocation] 0]
    set channel 0
    foreach pair $sram_pairs {
        if {[[[lindex $pair 1] getBBox] xMax] <= $gate_x} {
            incr channel
        }
    }
    dict lappend channels $channel $term
}
set channel_buffers [dict create]
set channel_of [dict create]
dict for {channel terms} $channels {
    set xs [lmap term $terms { lindex [[$term getInst] getLocation] 0 }]
    set ys [lmap term $terms { lindex [[$term getInst] getLocation] 1 }]
    set buffer [clock_buffer clk_sram_channel$channel $delay_cell \
        [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}] [output_net $sram_root]]
    lappend sram_branch $buffer
    dict set channel_buffers $channel $buffer
    foreach term $terms {
        $term connect [output_net $buffer]
        dict set channel_of [[$term getInst] getName] $channel
    }
}

# Each gate drives its macro through a buffer of its own. ICGx1 alone gave
# the macro's 25 fF clock pin a slew of 233 ps and a gate delay of 135 ps at
# SS.
foreach pair $sram_pairs {
    lassign $pair gate macro
    lassign [$gate getLocation] gate_x gate_y
    set gate_out [[$gate findITerm GCLK] getNet]
    $gate_out setSigType CLOCK
    set buffer [clock_buffer clk_sram_drive_[lindex [split [$gate getName] .] 0] $::env(TOP_CTS_SRAM_DRIVE_CELL) \
        [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] $gate_out]
    lappend sram_branch $buffer
    set term [$macro findITerm clk]
    $term disconnect
    $term connect [output_net $buffer]
}

set tree_nets {}
dict for {name group} $groups {
    if {$name ne "clk_sram"} {
        lappend tree_nets [[dict get $group leaf] getName]
    }
}
foreach inst $gate_inst {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend tree_nets pclk

# -----------------------------------------------------------------------------
# Leaf trees
# -----------------------------------------------------------------------------
detailed_placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf $::env(TOP_CTS_LEAF_ROOT) \
    -buf_list $::env(TOP_CTS_LEAF_CELLS) -max_skew $::env(TOP_CTS_LEAF_SKEW) -apply_ndr none
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now.
set ::clock_tree_built 1
foreach sdc $::env(STAGE_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Delay lines tuned to the slices
# -----------------------------------------------------------------------------
# Targets at SS: every top flop at the mean slice clock pin plus the slice's
# own latency, and each SRAM clock pin a little ahead of the earliest flop
# that drives it.
set slice_pin_names [lmap term $slice_pins { get_pins [[$term getInst] getName]/clk }]

# Clock pins of registers and macros behind a leaf net, through the tree's
# buffers and the clock gate
proc group_sinks {name} {
    global groups
    set sinks {}
    set frontier [get_pins -of_objects [get_nets [[dict get $groups $name leaf] getName]] -filter "direction == input"]
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            set inst [get_cells -of_objects $pin]
            set ref [get_property $inst ref_name]
            if {[regexp {^(BUF|ICG)} $ref]} {
                set output [get_pins -of_objects $inst -filter "direction == output"]
                lappend next {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
            } else {
                lappend sinks $pin
            }
        }
        set frontier $next
    }
    return $sinks
}

set slice_latency $::env(TOP_SLICE_LATENCY)
set sram_lead     $::env(TOP_SRAM_LEAD)
set sinks_of [dict create]
foreach name [dict keys $groups] {
    dict set sinks_of $name [group_sinks $name]
}

# Gate, macro and driving flop clock pins of each SRAM, by channel
set sram_clocks {}
set channel_srams [dict create]
foreach pair $sram_pairs {
    lassign $pair gate macro
    set drivers [sram_driver_pins [$macro getName]]
    if {![llength $drivers]} {
        error "cts: no flop drives [$macro getName]"
    }
    set sram [list [get_pins [$gate getName]/CLK] [get_pins [$macro getName]/clk] $drivers]
    lappend sram_clocks $sram
    dict lappend channel_srams [dict get $channel_of [$gate getName]] $sram
}

# Mean lead of the macro clock pins on the earliest flop that drives each
proc sram_lead {srams scene} {
    set sum 0.0
    foreach sram $srams {
        lassign $sram gate_pin macro_pin drivers
        set earliest [tcl::mathfunc::min {*}[lmap pin $drivers { clock_arrival $pin $scene }]]
        set sum [expr {$sum + $earliest - [clock_arrival $macro_pin $scene]}]
    }
    return [expr {$sum / [llength $srams]}]
}

proc least_channel_lead {scene} {
    global channel_srams
    return [tcl::mathfunc::min {*}[lmap {channel srams} $channel_srams { sram_lead $srams $scene }]]
}

for {set round 0} {$round < 3} {incr round} {
    set slice_arrival [mean_arrival $slice_pin_names slow]
    set target [expr {$slice_arrival + $slice_latency}]
    set changed 0
    dict for {name group} $groups {
        set chain [dict get $group chain]
        set arrival [mean_arrival [dict get $sinks_of $name] slow]
        set head_in [clock_arrival [get_pins [[lindex $chain 0] getName]/A] slow]
        set tail_out [clock_arrival [get_pins [[lindex $chain end] getName]/Y] slow]
        set stage [expr {($tail_out - $head_in) / [llength $chain]}]
        if {$name eq "clk_sram"} {
            set aim [expr {$arrival + [least_channel_lead slow] - $sram_lead}]
            set add [expr {int(floor(($aim - $arrival) / $stage))}]
            set sram_stage $stage
        } else {
            set aim $target
            set add [expr {int(round(($aim - $arrival) / $stage))}]
        }
        puts [format "cts: round %d %-10s arrival %6.1f aim %6.1f stage %5.1f ps, %d stages %+d" \
            $round $name $arrival $aim $stage [llength $chain] $add]
        if {$add > 0} {
            for {set count 0} {$count < $add} {incr count} {
                set head [lindex $chain 0]
                set serial [dict get $group serial]
                dict set group serial [incr serial]
                set location [$head getLocation]
                set buffer [clock_buffer ${name}_delay$serial $delay_cell [expr {[lindex $location 0] / double($dbu)}] \
                    [expr {[lindex $location 1] / double($dbu) + 1.5}] [output_net [dict get $group tap]]]
                set head_term [$head findITerm A]
                $head_term disconnect
                $head_term connect [output_net $buffer]
                set chain [linsert $chain 0 $buffer]
            }
            set changed 1
        } elseif {$add < 0} {
            for {set count 0} {$count < -$add && [llength $chain] > 1} {incr count} {
                set head [lindex $chain 0]
                set next_term [[lindex $chain 1] findITerm A]
                set dead [output_net $head]
                $next_term disconnect
                $next_term connect [output_net [dict get $group tap]]
                odb::dbInst_destroy $head
                odb::dbNet_destroy $dead
                set chain [lrange $chain 1 end]
            }
            set changed 1
        }
        dict set group chain $chain
        dict set groups $name $group
    }
    if {!$changed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# SRAM channels trimmed to their flops
# -----------------------------------------------------------------------------
# The shared line above leaves no channel short of the lead. Each channel
# then takes delay stages ahead of its buffer until its lead at SS falls
# below the aim, and a larger buffer takes back part of the last stage. The
# last stage is dropped where the channel came nearer the aim without it.
proc trim_channel {buffer srams} {
    global sram_lead
    set best {}
    foreach master $::env(TOP_CTS_SRAM_TRIM_CELLS) {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set error [expr {abs([sram_lead $srams slow] - $sram_lead)}]
        if {$best eq {} || $error < [lindex $best 0]} {
            set best [list $error $master]
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    return $best
}

dict for {channel srams} $channel_srams {
    set buffer [dict get $channel_buffers $channel]
    set input  [$buffer findITerm A]
    lassign [$buffer getLocation] x y
    set stages {}
    set lead [sram_lead $srams slow]
    while {$lead >= $sram_lead && [llength $stages] < 4} {
        set previous $lead
        set line [clock_buffer clk_sram_channel${channel}_delay[llength $stages] $delay_cell \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 1.5 * ([llength $stages] + 1)}] [$input getNet]]
        $input disconnect
        $input connect [output_net $line]
        lappend stages $line
        estimate_parasitics -placement
        set lead [sram_lead $srams slow]
    }

    set best [trim_channel $buffer $srams]
    if {$lead < $sram_lead && [llength $stages] && abs($previous - $sram_lead) < [lindex $best 0]} {
        set line [lindex $stages end]
        set feed [[$line findITerm A] getNet]
        set dead [output_net $line]
        $input disconnect
        odb::dbInst_destroy $line
        odb::dbNet_destroy $dead
        $input connect $feed
        $buffer swapMaster [[ord::get_db] findMaster $delay_cell]
        estimate_parasitics -placement
        set stages [lrange $stages 0 end-1]
        set best [list [expr {abs($previous - $sram_lead)}] $delay_cell]
    }
    lappend sram_branch {*}$stages
    puts [format "cts: SRAM channel %d with %d stages and %s, %.1f ps off the lead" $channel \
        [llength $stages] [lindex $best 1] [lindex $best 0]]
}
detailed_placement
estimate_parasitics -placement

# The trunk, taps and delay lines are built by hand, so repairs leave them.
foreach inst [concat $trunk $sram_branch] {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[output_net $inst] getName]]
}
dict for {name group} $groups {
    foreach inst [dict get $group chain] {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin 30 -skip_last_gasp
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 5 -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set report $::env(REPORTS)/7_cts_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
set out [open $report a]
foreach scene {slow fast} {
    set slice_arrival [mean_arrival $slice_pin_names $scene]
    puts $out [format "slice_pins_%s %.1f" $scene $slice_arrival]
    set top_arrivals {}
    dict for {name group} $groups {
        set arrivals [lmap pin [dict get $sinks_of $name] { clock_arrival $pin $scene }]
        lappend top_arrivals {*}$arrivals
        puts $out [format "group_%s_%s %.1f min %.1f max %.1f stages %d" $name $scene \
            [mean_arrival [dict get $sinks_of $name] $scene] [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] [llength [dict get $group chain]]]
    }
    puts $out [format "skew_%s %.1f over %d top flop and SRAM clock pins" $scene \
        [expr {[tcl::mathfunc::max {*}$top_arrivals] - [tcl::mathfunc::min {*}$top_arrivals]}] [llength $top_arrivals]]
    foreach sram $sram_clocks {
        lassign $sram gate_pin macro_pin drivers
        set gate_arrival  [clock_arrival $gate_pin $scene]
        set macro_arrival [clock_arrival $macro_pin $scene]
        set earliest [tcl::mathfunc::min {*}[lmap pin $drivers { clock_arrival $pin $scene }]]
        puts $out [format "sram_%s_%s gate %.1f macro %.1f flops %.1f lead %.1f gate_lead %.1f" \
            [lindex [split [get_full_name $macro_pin] .] 0] $scene $gate_arrival $macro_arrival $earliest \
            [expr {$earliest - $macro_arrival}] [expr {$earliest - $gate_arrival}]]
    }
}
puts $out "setup_wns [format %.1f [worst_slack -max]]"
puts $out "setup_tns [format %.1f [total_negative_slack -max]]"
puts $out "hold_wns [format %.1f [worst_slack -min]]"
puts $out "hold_tns [format %.1f [total_negative_slack -min]]"
close $out
report_design_area
report_cell_usage -verbose > $::env(REPORTS)/7_cts_cells.rpt

save_stage $::env(STAGE_OUT) 1
