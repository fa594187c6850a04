# =============================================================================
# scan_stitch.tcl : top scan chains stitched by location
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Netlist helpers
# -----------------------------------------------------------------------------
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# A net left with no reader loses its tie cell and itself
proc drop_if_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set readers 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr readers
    }
  }
  if {$readers} {
    return
  }
  foreach driver $drivers {
    set inst [$driver getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      $driver disconnect
    }
  }
  odb::dbNet_destroy $net
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  if {[$iterm isOutputSignal]} {
    foreach reader [$net getITerms] {
      puts "scan_stitch: warning, [[$reader getInst] getName] lost its driver [[$iterm getInst] getName]"
    }
  }
  drop_if_unread $net
}

# The net that an output pin drives, made if the pin has none
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc drive_port {block name net} {
  set port [$block findBTerm $name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    drop_if_unread $old
  }
  $port connect $net
}

# -----------------------------------------------------------------------------
# Clock of each scan flop
# -----------------------------------------------------------------------------
# Walks up from the clock pin through buffers, inverters and clock gates to
# the clock port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni {clk pclk}} {
    error "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------
# Each chain runs down the west half of the die in bands and back up the
# east half, so it starts and ends near its ports at the north edge. The
# first stage of a synchronizer is always followed by its own second stage,
# so no chain ends on it and its output feeds nothing else.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set top [$die yMax]
set band 20000

proc chain_order {block flops middle top band} {
  set keyed {}
  foreach inst $flops {
    set name [$inst getName]
    if {[string match *_sync.stage2* $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {($top - $y) / $band}]
    if {$x < $middle} {
      set key [expr {$row * 2}]
      set along [expr {$row % 2 ? -$x : $x}]
    } else {
      set key [expr {1000000 - $row * 2}]
      set along [expr {$row % 2 ? $x : -$x}]
    }
    lappend keyed [list $key $along $name $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    set inst [lindex $entry 3]
    lappend order $inst
    set name [$inst getName]
    if {[string match *_sync.stage1* $name]} {
      set partner [$block findInst [string map {_sync.stage1 _sync.stage2} $name]]
      if {$partner eq "NULL"} {
        error "scan_stitch: synchronizer $name has no second stage"
      }
      lappend order $partner
    }
  }
  if {[llength $order] != [llength $flops]} {
    error "scan_stitch: ordered [llength $order] of [llength $flops] flops"
  }
  return $order
}

# -----------------------------------------------------------------------------
# Top chains, 4 on clk and 5 on pclk
# -----------------------------------------------------------------------------
set report [open $::env(SCAN_REPORT) w]
foreach {chain clock} {4 clk 5 pclk} {
  set order [chain_order $block [dict get $flops $clock] $middle $top $band]
  set previous [port_net $block "scan_in\[$chain\]"]
  set count 0
  foreach inst $order {
    set serial [$inst findITerm SI]
    detach $serial
    $serial connect $previous
    set previous [output_net $block [$inst findITerm QN] "scan${chain}_[incr count]"]
  }
  drive_port $block "scan_out\[$chain\]" $previous
  puts $report "chain $chain $clock $count"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan_stitch: chain $chain on $clock holds $count flops, ends on [[lindex $order end] getName]"
}

# -----------------------------------------------------------------------------
# Slice chains 0 to 3
# -----------------------------------------------------------------------------
# The RTL already runs each of them from scan_in through the slices in slice
# order to scan_out, so they are only checked.
proc slice_of {block index} {
  foreach name [list u_slice$index "g_slice\\\[$index\\\].u_slice" "g_slice\[$index\].u_slice"] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "scan_stitch: no slice $index"
}

for {set chain 0} {$chain < 4} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set slice 0} {$slice < 8} {incr slice} {
    set inst [slice_of $block $slice]
    if {[[$inst findITerm "scan_in\[$chain\]"] getNet] ne $previous || $previous eq "NULL"} {
      error "scan_stitch: chain $chain does not enter slice $slice from the one before"
    }
    set previous [[$inst findITerm "scan_out\[$chain\]"] getNet]
  }
  if {[[$block findBTerm "scan_out\[$chain\]"] getNet] ne $previous} {
    error "scan_stitch: chain $chain does not leave slice 7 at scan_out"
  }
  puts $report "chain $chain slices 0 to 7"
  puts "scan_stitch: chain $chain runs through 8 slices"
}
close $report
