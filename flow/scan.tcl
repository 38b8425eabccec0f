# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin traces back to,
# through clock gates and buffers.
proc clock_root {net} {
  if {[info exists ::clock_roots($net)]} {
    return $::clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set root [clock_root [$input getNet]]
        }
      }
    }
  }
  set ::clock_roots($net) $root
  return $root
}

set flops {clk_core {} clk_bus {} clk_reg {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $inst $x $y]
}

# CHAIN LENGTHS
set chains 8
set core [lsort -integer -index 2 [dict get $flops clk_core]]
set foreign [expr {[llength [dict get $flops clk_bus]] + [llength [dict get $flops clk_reg]]}]
set total [expr {[llength $core] + $foreign}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}

# ORDER
# Each chain takes a horizontal band of core flops, runs east along its lower
# half and back west along its upper half, so that it starts and ends near
# the scan ports on the west edge. The last chain, in the north band, carries
# the clk_bus and clk_reg flops between the two halves of its core flops, so
# that it starts and ends on clk_core like the scan ports.
proc loop {members} {
  set members [lsort -integer -index 2 $members]
  set half [expr {[llength $members] / 2}]
  return [concat [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $members $half end]]]
}

set order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [lindex $lengths $chain]
  if {$chain == $chains - 1} {
    set length [expr {$length - $foreign}]
  }
  set members [loop [lrange $core $start [expr {$start + $length - 1}]]]
  incr start $length
  if {$chain == $chains - 1} {
    set half [expr {[llength $members] / 2}]
    set segments [list [lrange $members 0 [expr {$half - 1}]] \
      [lsort -integer -index 2 [dict get $flops clk_bus]] \
      [lsort -integer -index 1 [dict get $flops clk_reg]] \
      [lrange $members $half end]]
  } else {
    set segments [list $members]
  }
  lappend order $segments
}

# STITCHING
# A chain must not end on a synchronizer's first stage, or the scan output
# would carry an unsynchronized signal. Such an end swaps with its neighbour.
# A lockup latch, open while the previous domain's clock is low, holds the
# data across each change of clock.
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# SCAN ENABLE
# The flops' enable is scan_en gated by test_mode, so that scan_en has no
# effect in normal operation.
set enable_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_enable_gate]
set enable [odb::dbNet_create $block scan_enable]
[$enable_gate findITerm A] connect [port_net scan_en]
[$enable_gate findITerm B] connect [port_net test_mode]
[$enable_gate findITerm X] connect $enable
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$enable_gate setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
$enable_gate setPlacementStatus PLACED

set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set report [open $out/scan_chains.rpt w]
set chain 0
foreach segments $order {
  set last [lindex $segments end]
  if {[string match *first_stage* [[lindex $last end 0] getName]]} {
    set last [lreplace $last end-1 end [lindex $last end] [lindex $last end-1]]
    set segments [lreplace $segments end end $last]
  }

  set previous [port_net "scan_in\[$chain\]"]
  set previous_clock ""
  set count 0
  foreach segment $segments {
    if {![llength $segment]} continue
    set first [lindex $segment 0 0]
    if {$previous_clock ne ""} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain\_$count"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain\_$count"]
      set high [odb::dbNet_create $block "scan_lockup_high_$chain\_$count"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock
      set previous [odb::dbNet_create $block "scan_lockup_q_$chain\_$count"]
      [$latch findITerm Q] connect $previous
      lassign [$first getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
    }
    foreach entry $segment {
      set flop [lindex $entry 0]
      [$flop findITerm SCD] connect $previous
      [$flop findITerm SCE] connect $enable
      set previous [net_of [$flop findITerm Q] "[$flop getName]_q"]
      incr count
    }
    set previous_clock [[[lindex $segment end 0] findITerm CLK] getNet]
  }

  # The scan output leaves its tie and takes the last flop's output.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
  } elseif {$tied ne "NULL" && [$tied getName] eq [$output getName]} {
    # Synthesis named the shared tie net after the port. Left so, the netlist
    # writer would join the port to the tie again.
    $tied rename "scan_tie_$chain"
  }
  puts $report [format "chain %d: %d flops, %d lockup latches, ends at %s" $chain $count \
    [expr {[llength [lsearch -all -not $segments {}]] - 1}] [[lindex $segments end end 0] getName]]
  incr chain
}
close $report
