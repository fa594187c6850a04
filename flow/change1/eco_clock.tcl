# =============================================================================
# eco_clock.tcl : clock leaves and scan chains of the change 1 flops
# =============================================================================

set ::flow_input_hold_margin $::env(TOP_INPUT_HOLD_MARGIN)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl
source [file dirname [info script]]/eco_procs.tcl

set_wire_rc -clock -layer M5

set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set changes [read_changes $::env(ECO_CHANGES)]
set start   [placements $block]
set report  [open $::env(ECO_REPORT) w]
set rows    {}

proc touched {args} {
    foreach net $args {
        if {$net ne "NULL"} {
            lappend ::rows [list net [$net getName] -]
        }
    }
}

proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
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

proc connect_clocks {flops net} {
    foreach inst $flops {
        [$inst findITerm CLK] connect $net
    }
}

proc report_spread {handle tag pins} {
    foreach scene {slow fast} {
        lassign [arrival_spread $pins $scene] mean least most count
        puts $handle [format "%-28s %7.1f %7.1f %7.1f %6d" ${tag}_$scene $mean $least $most $count]
    }
}

proc input_pins {net} {
    get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"
}

# -----------------------------------------------------------------------------
# New flops by clock
# -----------------------------------------------------------------------------
set flops {clk {} pclk {}}
foreach name [lsort [dict get $changes logic]] {
    set inst [$block findInst $name]
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [lindex [clock_path [$inst findITerm CLK]] end]
    if {$clock ni {clk pclk}} {
        error "eco_clock: $name is clocked from '$clock'"
    }
    dict lappend flops $clock $inst
}
set clk_flops  [dict get $flops clk]
set pclk_flops [dict get $flops pclk]
puts $report [format "%-28s %d" flops_clk [llength $clk_flops]]
puts $report [format "%-28s %d" flops_pclk [llength $pclk_flops]]

# The patch hangs each new flop on a leaf of its clock. They come off first,
# so that every leaf is counted and timed with its start loads alone.
foreach inst [concat $clk_flops $pclk_flops] {
    set pin [$inst findITerm CLK]
    touched [$pin getNet]
    $pin disconnect
}

# Greatest register load that the tree builder gave a leaf of each master,
# over every clock net of the top
set capacity {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq ""} {
        continue
    }
    set loads [llength [lsearch -all -not -regexp [lmap inst [net_loads $net] { [$inst getMaster] getName }] {^BUF}]]
    set master [[$driver getMaster] getName]
    if {$loads && (![dict exists $capacity $master] || [dict get $capacity $master] < $loads)} {
        dict set capacity $master $loads
    }
}

# -----------------------------------------------------------------------------
# clk flops on leaves of their own behind the north tap
# -----------------------------------------------------------------------------
# The north tap feeds the north group's delay line and tree, which clock the
# APB unit's flops. A north leaf is loaded about as far as the tree builder
# sized it, the gated leaves stop while the solve unit idles and the SRAM
# leaves run about 30 ps early. The new flops therefore get leaf buffers of
# their own. Each is fed from the net that feeds the nearest north leaves,
# where its flops then fall within the north group's arrivals at SS and FF.
# A leaf that does not is fed from the tap's net instead, behind a delay line
# of its own that is tuned to the north group's arrival, as the tree stage
# tuned its lines.
set tap        [$block findInst clk_tap_north]
set tap_net    [output_net $tap]
set north_net  [$block findNet clk_north_leaf]
set north_tree [tree_leaves $north_net]
set delay_cell $::env(TOP_CTS_DELAY_CELL)

set north_line 0
for {set net $tap_net} {$net ne $north_net} {set net [output_net [lindex [net_loads $net] 0]]} {
    incr north_line
}
set north_loads   [lmap leaf $north_tree { lindex $leaf 2 }]
set north_depth   [tcl::mathfunc::max {*}[lmap leaf $north_tree { lindex $leaf 3 }]]
set north_masters {}
foreach leaf $north_tree {
    dict incr north_masters [[[lindex $leaf 1] getMaster] getName]
}
set leaf_cell [lindex [lsort -stride 2 -index 1 -integer -decreasing $north_masters] 0]
set per_leaf  [expr {round(double([tcl::mathop::+ {*}$north_loads]) / [llength $north_loads])}]
puts $report [format "%-28s %d leaves of %s, %d to %d loads, mean %d" north_tree [llength $north_tree] $leaf_cell \
    [tcl::mathfunc::min {*}$north_loads] [tcl::mathfunc::max {*}$north_loads] $per_leaf]
puts $report [format "%-28s %d stages, %d buffer levels below it" north_line $north_line $north_depth]

# Leaf clusters by k-means on the flops' centres, from as many clusters as
# the mean north leaf load asks for, with one more until none holds more
# than the fullest leaf of that cell in the top.
set points {}
foreach inst $clk_flops {
    lappend points [list $inst {*}[centre $inst]]
}
set count [expr {max(1, int(ceil(double([llength $clk_flops]) / $per_leaf)))}]
while {1} {
    lassign [clusters $points $count] centres members
    if {[tcl::mathfunc::max {*}[lmap group $members { llength $group }]] <= [dict get $capacity $leaf_cell]} {
        break
    }
    incr count
}
set leaf_groups [lmap group $members { lmap point $group { lindex $point 0 } }]

# Each line runs from the tap to its leaf, its stages spread evenly along the
# way, so that they also serve as the repeaters of the long wire. It starts
# with as many stages as the north line plus the tree levels above the north
# leaves, which the new leaves do without.
proc spread_line {line from to} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set steps [expr {[llength $line] + 1}]
    for {set index 0} {$index < [llength $line]} {incr index} {
        set share [expr {($index + 1.0) / $steps}]
        set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
        [lindex $line $index] setLocation [expr {round($x)}] [expr {round($y)}]
        [lindex $line $index] setPlacementStatus PLACED
    }
}

# Feeds of the north leaves, with the leaf buffers on each
set north_sinks [clock_sinks clk_north_leaf]
set feeds {}
foreach leaf $north_tree {
    set driver [lindex $leaf 1]
    dict lappend feeds [[[$driver findITerm A] getNet] getName] $driver
}

# The tree stage left the trunk's and the feeds' nets dont_touch, so they
# are opened while the leaves are joined and closed again after.
set closed [list $tap_net]
foreach name [dict keys $feeds] {
    lappend closed [$block findNet $name]
}
foreach net $closed {
    $net setDoNotTouch 0
}

set leaves {}
foreach centre $centres group $members {
    set index [llength $leaves]
    set leaf [clock_buffer change1_clk_leaf$index $leaf_cell [expr {[lindex $centre 0] / $units}] \
        [expr {[lindex $centre 1] / $units}] $tap_net]
    connect_clocks [lmap point $group { lindex $point 0 }] [output_net $leaf]
    lappend leaves $leaf
    puts $report [format "%-28s %-22s %s, 0 loads before, %d after" leaf_clk [[output_net $leaf] getName] \
        $leaf_cell [llength $group]]
}
legalize_only $block $leaves
foreach leaf $leaves {
    [$leaf findITerm A] disconnect
}

# Each leaf tries the four feeds nearest to it, one new leaf a feed, and
# keeps the one that brings its flops closest to the north group's mean. It
# is fed so where all its flops then lie within half the tree's leaf skew
# allowance of that mean at SS and FF.
proc leaf_spread {leaf scene} {
    lrange [arrival_spread [input_pins [output_net $leaf]] $scene] 0 2
}

estimate_parasitics -placement
set north {}
foreach scene {slow fast} {
    dict set north $scene [lindex [arrival_spread $north_sinks $scene] 0]
}
report_spread $report arrival_north_before $north_sinks
set window [expr {$::env(TOP_CTS_LEAF_SKEW) / 2.0}]
set fed {}
set off {}
foreach leaf $leaves {
    set near {}
    dict for {name drivers} $feeds {
        if {![dict exists $fed $name]} {
            lappend near [list $name [tcl::mathfunc::min {*}[lmap driver $drivers { distance [centre $driver] [centre $leaf] }]]]
        }
    }
    set best {}
    foreach candidate [lrange [lsort -real -index 1 $near] 0 3] {
        set feed [$block findNet [lindex $candidate 0]]
        set pin  [$leaf findITerm A]
        $pin connect $feed
        estimate_parasitics -placement
        set fits 1
        set spreads {}
        foreach scene {slow fast} {
            lassign [leaf_spread $leaf $scene] mean least most
            dict set spreads $scene [list $mean $least $most]
            set centre_time [dict get $north $scene]
            if {$least < $centre_time - $window || $most > $centre_time + $window} {
                set fits 0
            }
        }
        set gap [expr {abs([lindex [dict get $spreads slow] 0] - [dict get $north slow])}]
        if {$best eq {} || $gap < [lindex $best 1]} {
            set best [list $feed $gap $fits $spreads]
        }
        $pin disconnect
    }
    lassign $best feed gap fits spreads
    foreach scene {slow fast} {
        lassign [dict get $spreads $scene] mean least most
        puts $report [format "%-28s %-18s %-30s %s %6.1f to %6.1f ps, north mean %6.1f" leaf_feed [$leaf getName] \
            [$feed getName] $scene $least $most [dict get $north $scene]]
    }
    if {$fits} {
        $pin connect $feed
        dict set fed [$feed getName] [$leaf getName]
        touched $feed
    } else {
        $pin connect $tap_net
        lappend off $leaf
    }
}
puts $report [format "%-28s %d of %d" leaves_fed_from_tree [expr {[llength $leaves] - [llength $off]}] [llength $leaves]]

foreach net [lrange $closed 1 end] {
    $net setDoNotTouch 1
}

set tap_place [centre $tap]
set lines  {}
set serial 0
set stages [expr {$north_line + $north_depth - 1}]
foreach leaf $off {
    set line {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [clock_buffer change1_clk_delay$serial $delay_cell 0 0 $tap_net]
        incr serial
        if {[llength $line]} {
            set pin [$buffer findITerm A]
            $pin disconnect
            $pin connect [output_net [lindex $line end]]
        }
        lappend line $buffer
    }
    set pin [$leaf findITerm A]
    $pin disconnect
    $pin connect [output_net [lindex $line end]]
    spread_line $line $tap_place [centre $leaf]
    lappend lines $line
}
if {[llength $lines]} {
    legalize_only $block [concat {*}$lines]
}

# -----------------------------------------------------------------------------
# Delay lines tuned to the north group
# -----------------------------------------------------------------------------
# Both sides are timed on placement estimates, the existing wires too, so
# that the extraction after routing moves them alike. Each line gains or
# loses whole stages at its head until its leaf is within half a stage of
# the north group's mean arrival.
set new_sinks {}
foreach leaf $leaves {
    lappend new_sinks {*}[input_pins [output_net $leaf]]
}

for {set round 0} {[llength $lines]} {incr round} {
    estimate_parasitics -placement
    set aim [lindex [arrival_spread $north_sinks slow] 0]
    set changed {}
    set missed 0
    set next_lines {}
    foreach leaf $off line $lines {
        set arrival  [lindex [arrival_spread [input_pins [output_net $leaf]] slow] 0]
        set head_in  [clock_arrival [get_pins [[lindex $line 0] getName]/A] slow]
        set tail_out [clock_arrival [get_pins [[lindex $line end] getName]/Y] slow]
        set stage    [expr {($tail_out - $head_in) / [llength $line]}]
        set add      [expr {int(round(($aim - $arrival) / $stage))}]
        puts $report [format "%-28s %-10s aim %6.1f arrival %6.1f stage %5.1f ps, %d stages %+d" tune_round_$round \
            [$leaf getName] $aim $arrival $stage [llength $line] $add]
        if {$add && ($round == 4 || [llength $line] + $add < 1)} {
            incr missed
        } elseif {$add > 0} {
            for {set count 0} {$count < $add} {incr count} {
                set buffer [clock_buffer change1_clk_delay$serial $delay_cell 0 0 $tap_net]
                incr serial
                set pin [[lindex $line 0] findITerm A]
                $pin disconnect
                $pin connect [output_net $buffer]
                set line [linsert $line 0 $buffer]
            }
        } elseif {$add < 0} {
            for {set count 0} {$count < -$add} {incr count} {
                set pin [[lindex $line 1] findITerm A]
                set dead [output_net [lindex $line 0]]
                $pin disconnect
                $pin connect $tap_net
                odb::dbInst_destroy [lindex $line 0]
                odb::dbNet_destroy $dead
                set line [lrange $line 1 end]
            }
        }
        if {$add} {
            spread_line $line $tap_place [centre $leaf]
            lappend changed {*}$line
        }
        lappend next_lines $line
    }
    set lines $next_lines
    if {$missed} {
        close $report
        error "eco_clock: $missed new leaves stay more than half a stage off the north group"
    }
    if {![llength $changed]} {
        break
    }
    legalize_only $block $changed
}

# The lines are built by hand, so repairs leave them, as they leave the trunk.
$tap_net setDoNotTouch 1
foreach line $lines {
    foreach inst $line {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach inst [concat $leaves {*}$lines] {
    lappend rows [list clock [$inst getName] [[$inst getMaster] getName]]
    touched [[$inst findITerm A] getNet] [output_net $inst]
}

set cts_target [expr {[lindex [arrival_spread [get_pins u_slice*/clk] slow] 0] + $::env(TOP_SLICE_LATENCY)}]
puts $report [format "%-28s %s stages of %s" line_clk [join [lmap line $lines { llength $line }] ", "] $delay_cell]
puts $report [format "%-28s %.1f ps at SS, the mean slice clock pin plus %s ps" cts_target $cts_target \
    $::env(TOP_SLICE_LATENCY)]
puts $report [format "%-28s %7s %7s %7s %6s" arrival_ps mean least most pins]
report_spread $report arrival_north_group $north_sinks
report_spread $report arrival_new_clk $new_sinks

foreach inst $clk_flops {
    foreach name [lrange [clock_path [$inst findITerm CLK]] 0 end-1] {
        if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} {
            error "eco_clock: [$inst getName] hangs behind the clock gate $name"
        }
    }
}
if {[llength $clk_flops]} {
    puts $report [format "%-28s %s" path_clk [join [clock_path [[lindex $clk_flops 0] findITerm CLK]] " < "]]
}

# -----------------------------------------------------------------------------
# pclk flops on the nearest pclk leaf with room
# -----------------------------------------------------------------------------
if {[llength $pclk_flops]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $pclk_flops {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set middle [list [expr {$sum_x / [llength $pclk_flops]}] [expr {$sum_y / [llength $pclk_flops]}]]
    set chosen {}
    foreach leaf [tree_leaves [$block findNet pclk]] {
        lassign $leaf net driver loads
        set master [[$driver getMaster] getName]
        if {$loads + [llength $pclk_flops] > [dict get $capacity $master]} {
            continue
        }
        set gap [distance [centre $driver] $middle]
        if {$chosen eq {} || $gap < [lindex $chosen 3]} {
            set chosen [list $net $driver $loads $gap]
        }
    }
    if {$chosen eq {}} {
        error "eco_clock: no pclk leaf has room for [llength $pclk_flops] more flops"
    }
    lassign $chosen pclk_leaf pclk_driver pclk_loads
    set others [clock_sinks pclk]
    connect_clocks $pclk_flops $pclk_leaf
    touched $pclk_leaf
    estimate_parasitics -placement
    set new_pclk [lmap inst $pclk_flops { sta::db_to_sta_pin [$inst findITerm CLK] }]
    set master [[$pclk_driver getMaster] getName]
    puts $report [format "%-28s %-22s %s, %d loads before, %d after, %d at most on a %s leaf" leaf_pclk \
        [$pclk_leaf getName] $master $pclk_loads [expr {$pclk_loads + [llength $pclk_flops]}] \
        [dict get $capacity $master] $master]
    report_spread $report arrival_pclk_others $others
    report_spread $report arrival_new_pclk $new_pclk
    puts $report [format "%-28s %s" path_pclk [join [clock_path [[lindex $pclk_flops 0] findITerm CLK]] " < "]]
}

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
# The new flops get buffers of their own in the scan_en tree, one for each
# group of nearby flops up to the fanout limit, so that the nets of the
# tree keep their loads and slews. Each buffer takes the same cell as most
# of the tree and hangs on the nearest net of the tree that has room.
set limit $::env(TOP_MAX_FANOUT)
set enables {}
set drivers {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm SE] getNet] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $enables [$net getName]]} {
        set driver [net_driver $net]
        dict incr drivers [[$driver getMaster] getName]
        dict set enables [$net getName] [list $net [centre $driver] 0]
    }
    lassign [dict get $enables [$net getName]] net place loads
    dict set enables [$net getName] [list $net $place [expr {$loads + 1}]]
}
set enable_cell [lindex [lsort -stride 2 -index 1 -integer -decreasing $drivers] 0]

set points {}
foreach inst [concat $clk_flops $pclk_flops] {
    lappend points [list $inst {*}[centre $inst]]
}
set count [expr {int(ceil(double([llength $points]) / $limit))}]
while {1} {
    lassign [clusters $points $count] centres members
    if {[tcl::mathfunc::max {*}[lmap group $members { llength $group }]] <= $limit} {
        break
    }
    incr count
}
set buffers {}
foreach centre $centres group $members {
    set best {}
    dict for {name entry} $enables {
        lassign $entry net place loads
        set gap [distance $place $centre]
        if {$loads < $limit && ($best eq {} || $gap < [lindex $best 1])} {
            set best [list $name $gap]
        }
    }
    if {$best eq {}} {
        error "eco_clock: no scan_en net has room for another buffer"
    }
    lassign [dict get $enables [lindex $best 0]] net place loads
    dict set enables [lindex $best 0] [list $net $place [expr {$loads + 1}]]
    set name change1_scan_en[llength $buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $enable_cell] $name]
    $buffer setLocation [expr {round([lindex $centre 0])}] [expr {round([lindex $centre 1])}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach point $group {
        [[lindex $point 0] findITerm SE] connect $output
    }
    lappend buffers $buffer
    lappend rows [list scan $name $enable_cell]
    touched $net $output
}
legalize_only $block $buffers
puts $report [format "%-28s %d buffers of %s, up to %d flops each" scan_enable [llength $buffers] $enable_cell $limit]

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# The one scan input or scan output that a net reaches through buffers and
# inverters, since hold repair put delay cells on the chains
proc next_stop {net} {
    set stops {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend stops [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend stops [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend pending [output_net $inst]
            }
        }
    }
    if {[llength $stops] != 1} {
        error "eco_clock: [$net getName] leads to [llength $stops] chain elements"
    }
    return [lindex $stops 0]
}

# Flops of a top chain in order from its scan input to its scan output
proc chain_flops {block chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        lassign [next_stop $net] kind item
        if {$kind eq "port"} {
            if {[$item getName] ne "scan_out\[$chain\]"} {
                error "eco_clock: chain $chain ends at [$item getName]"
            }
            return $flops
        }
        if {[llength $flops] > 100000} {
            error "eco_clock: chain $chain does not end"
        }
        lappend flops $item
        set net [[$item findITerm QN] getNet]
    }
}

proc scan_output {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "change1_scan_[$inst getName]"]
        $pin connect $net
    }
    return $net
}

# A segment of nearby new flops goes in after the chain flop nearest its
# centre and runs by nearest neighbour, so that no scan wire crosses the
# unit. A synchronizer's first stage is followed by its own second stage,
# so its output feeds nothing else and no chain ends on it.
proc splice {block chain segment} {
    set before [chain_flops $block $chain]
    set names  [lmap inst $segment { $inst getName }]
    set partner {}
    foreach inst $segment {
        set second [string map {_sync.stage1 _sync.stage2} [$inst getName]]
        if {$second ne [$inst getName] && $second in $names} {
            dict set partner [$inst getName] [$block findInst $second]
        }
    }
    set pool {}
    foreach inst $segment {
        set first [string map {_sync.stage2 _sync.stage1} [$inst getName]]
        if {$first eq [$inst getName] || ![dict exists $partner $first]} {
            lappend pool $inst
        }
    }

    set sum_x 0.0
    set sum_y 0.0
    foreach inst $segment {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set middle [list [expr {$sum_x / [llength $segment]}] [expr {$sum_y / [llength $segment]}]]
    set after -1
    for {set index 0} {$index < [llength $before]} {incr index} {
        set inst [lindex $before $index]
        if {[string match *_sync.stage1* [$inst getName]]} {
            continue
        }
        set gap [distance [centre $inst] $middle]
        if {$after < 0 || $gap < $nearest} {
            set after $index
            set nearest $gap
        }
    }

    set order {}
    set here [centre [lindex $before $after]]
    while {[llength $pool]} {
        set pick 0
        for {set index 1} {$index < [llength $pool]} {incr index} {
            if {[distance [centre [lindex $pool $index]] $here] < [distance [centre [lindex $pool $pick]] $here]} {
                set pick $index
            }
        }
        set inst [lindex $pool $pick]
        set pool [lreplace $pool $pick $pick]
        lappend order $inst
        if {[dict exists $partner [$inst getName]]} {
            set inst [dict get $partner [$inst getName]]
            lappend order $inst
        }
        set here [centre $inst]
    }

    # The segment takes over the net that fed the next element's scan
    # input, hold cells and all, and hands that element its own last output.
    if {$after + 1 < [llength $before]} {
        set target [[lindex $before [expr {$after + 1}]] findITerm SI]
    } else {
        set target [$block findBTerm "scan_out\[$chain\]"]
    }
    set previous [$target getNet]
    $target disconnect
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        touched $previous
        set previous [scan_output $block $inst]
    }
    $target connect $previous
    touched $previous

    set stitched [chain_flops $block $chain]
    if {[llength $stitched] != [llength $before] + [llength $segment]} {
        error "eco_clock: chain $chain holds [llength $stitched] flops, not [llength $before] + [llength $segment]"
    }
    return [list [llength $order] [[lindex $before $after] getName] [llength $stitched]]
}

# Chain 4 takes the clk flops leaf group by leaf group, each synchronizer's
# second stage in the group of its first, and chain 5 the pclk flops.
set segments {}
set placed {}
foreach group $leaf_groups {
    set segment {}
    foreach inst $group {
        set first [$block findInst [string map {_sync.stage2 _sync.stage1} [$inst getName]]]
        if {$first eq $inst || $first ni $clk_flops} {
            lappend segment $inst
            dict set placed [$inst getName] 1
        }
    }
    foreach inst $group {
        set second [$block findInst [string map {_sync.stage1 _sync.stage2} [$inst getName]]]
        if {$second ne $inst && $second in $clk_flops && ![dict exists $placed [$second getName]]} {
            lappend segment $second
            dict set placed [$second getName] 1
        }
    }
    lappend segments 4 $segment
}
lappend segments 5 $pclk_flops

set start_length [dict create 4 [llength [chain_flops $block 4]] 5 [llength [chain_flops $block 5]]]
foreach {chain segment} $segments {
    if {![llength $segment]} {
        continue
    }
    lassign [splice $block $chain $segment] count after length
    puts $report [format "%-28s %d flops after %s" segment_$chain $count $after]
}

set chain_report [open $::env(ECO_CHAINS) w]
foreach {chain clock} {4 clk 5 pclk} {
    set stitched [chain_flops $block $chain]
    if {[string match *_sync.stage1* [[lindex $stitched end] getName]]} {
        error "eco_clock: chain $chain ends on the synchronizer stage [[lindex $stitched end] getName]"
    }
    puts $report [format "%-28s %d flops before, %d after" chain_$chain [dict get $start_length $chain] [llength $stitched]]
    puts $chain_report "chain $chain $clock [llength $stitched]"
    foreach inst $stitched {
        puts $chain_report "  [$inst getName]"
    }
}
close $chain_report

# -----------------------------------------------------------------------------
# Start cells in place, record and database
# -----------------------------------------------------------------------------
set moved [moved_cells $block $start {}]
puts $report [format "%-28s %d" cells_moved [llength $moved]]
if {[llength $moved]} {
    close $report
    error "eco_clock: [llength $moved] cells of the placement stage moved or changed, first [lindex $moved 0]"
}

# New cells take their supplies from the rules that the grid stage stored.
global_connect
write_changes $::env(ECO_CHANGES_OUT) [info script] [lsort -unique $rows]
close $report
save_stage $::env(STAGE_OUT)
