# =============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# =============================================================================

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# A chain that ends on a synchronizer's first stage would let that stage feed
# the scan output as well as its second stage, which breaks the synchronizer.
set no_end_patterns {*stage1*}

proc net_of {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# -----------------------------------------------------------------------------
# Flops by place
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set count [llength $flops]
if {$count < $chains} {
    error "scan: $count scan flops for $chains chains"
}

# Each chain takes one horizontal band of equal count, south to north, and
# runs it in strips about 5 um high, alternately west and east.
set strip [expr {5 * [$block getDbUnitsPerMicron]}]
set report [open $::env(SCAN_REPORT) w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set band  [lrange $flops $first $last]
    set base  [lindex $band 0 2]
    set order {}
    set rows  {}
    foreach flop $band {
        dict lappend rows [expr {([lindex $flop 2] - $base) / $strip}] $flop
    }
    foreach row [lsort -integer [dict keys $rows]] {
        set sense [expr {$row % 2 ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -integer $sense -index 1 [dict get $rows $row]]
    }

    set tail [lindex $order end 0]
    foreach pattern $no_end_patterns {
        if {[string match $pattern [$tail getName]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
            break
        }
    }

    # Stitch from scan_in through every flop to scan_out.
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [net_of $block [$inst findITerm QN]]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous

    # The RTL ties scan_out low. Drop the tie cell once it drives nothing.
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads [lmap iterm [$tied getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        if {![llength $loads]} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }

    puts $report "chain $chain [llength $order]"
    foreach flop $order {
        puts $report "  [[lindex $flop 0] getName]"
    }
    puts "scan: chain $chain holds [llength $order] flops, ends on [[lindex $order end 0] getName]"
}
close $report
