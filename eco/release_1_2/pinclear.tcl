source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# CLOCK PIN CLEARANCE
# The clock roots are routed with double spacing, so every clock pin keeps
# two free routing tracks on either side on its own layer and edge: no other
# pin there within three pitches. The placement stage fixes the clock pins
# first and places the other pins outside 2 um of them, but that exclusion
# does not bind the pass-through outputs, which follow their mirrored inputs
# on the opposite edge: run 7's placement put pt_out[62] one Metal2 track
# and pt_out[15] two tracks east of clk_reg. This stage moves a clock pin
# that lacks the clearance to the nearest track of its edge and layer that
# has it, among the tracks that the edge's other pins span, and routes its
# net again. It reads the pin placement as it stands, so a later revision
# that keeps the base's pins gets the same move. A database whose clock pins
# are clear is written unchanged.
set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out/trim.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
source [file join [file dirname [info script]] routing_layers.tcl]
source [file join [file dirname [info script]] markers.tcl]
file delete $out/pinclear_drc.rpt

# The edge that a pin shape touches, or "" for none.
proc pin_edge {box} {
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return ""
}

# The one shape of a port.
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "port [$bterm getName] has [llength $boxes] pin shapes, not one"
  }
  return [lindex $boxes 0]
}

# Centre of a shape along its edge.
proc along {box edge} {
  if {$edge in {north south}} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Whether a position along the edge is three pitches from every other pin.
proc clear {position others limit} {
  foreach other $others {
    if {abs([lindex $other 0] - $position) < $limit} {
      return 0
    }
  }
  return 1
}

set report [open $out/pinclear.rpt w]
set moved {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_name $source]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} continue
    set box [pin_box $bterm]
    set layer [$box getTechLayer]
    set edge [pin_edge $box]
    if {$edge eq ""} {
      error "clock pin $name lies on no edge"
    }
    set limit [expr {3 * [$layer getPitch]}]
    set here [along $box $edge]

    # The other pins on the same edge: their span bounds the move, and
    # those on the same layer must stay three pitches away.
    set others {}
    set low ""
    set high ""
    foreach other [$block getBTerms] {
      if {$other eq $bterm || [$other getSigType] in {POWER GROUND}} continue
      set other_box [pin_box $other]
      if {[pin_edge $other_box] ne $edge} continue
      set position [along $other_box $edge]
      if {$low eq "" || $position < $low} { set low $position }
      if {$high eq "" || $position > $high} { set high $position }
      if {[[$other_box getTechLayer] getName] eq [$layer getName]} {
        lappend others [list $position [$other getName]]
      }
    }
    if {[clear $here $others $limit]} {
      puts $report [format "%s %s %s: clear at %.3f um" $name $edge [$layer getName] [expr {double($here) / $dbu}]]
      continue
    }
    foreach other $others {
      if {abs([lindex $other 0] - $here) < $limit} {
        puts $report [format "%s %s %s: %s at %.3f um, under three tracks (%.3f um)" $name $edge [$layer getName] \
          [lindex $other 1] [expr {double(abs([lindex $other 0] - $here)) / $dbu}] [expr {double($limit) / $dbu}]]
      }
    }

    # The layer's tracks across the edge, nearest first, west or south first
    # at equal distance.
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "no track grid on [$layer getName]"
    }
    set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set best ""
    foreach track $tracks {
      if {$track < $low || $track > $high || ![clear $track $others $limit]} continue
      set distance [expr {abs($track - $here)}]
      if {$best eq "" || $distance < [lindex $best 0] || ($distance == [lindex $best 0] && $track < [lindex $best 1])} {
        set best [list $distance $track]
      }
    }
    if {$best eq ""} {
      error "clock pin $name: no track on [$layer getName] between [expr {double($low) / $dbu}] and [expr {double($high) / $dbu}] um with three pitches clear"
    }
    set track [lindex $best 1]
    set shift [expr {$track - $here}]
    set bpin [lindex [$bterm getBPins] 0]
    set status [$bpin getPlacementStatus]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$edge in {north south}} {
      set x0 [expr {$x0 + $shift}]
      set x1 [expr {$x1 + $shift}]
    } else {
      set y0 [expr {$y0 + $shift}]
      set y1 [expr {$y1 + $shift}]
    }
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
    puts $report [format "%s %s %s: moved from %.3f to %.3f um" $name $edge [$layer getName] \
      [expr {double($here) / $dbu}] [expr {double($track) / $dbu}]]
    lappend moved [$bterm getNet]
  }
}
close $report
puts [exec cat $out/pinclear.rpt]

if {[llength $moved]} {
  # Fill is taken out for the router's antenna repair, which places diodes,
  # and put back at the end.
  remove_fillers
  global_route -start_incremental
  puts "pinclear: nets routed again [take_up_nets $moved]"
  global_route -end_incremental
  detailed_route -output_drc $out/pinclear_drc.rpt -droute_end_iter 16 -verbose 1
  foreach net $moved {
    if {[$net getWire] eq "NULL"} {
      error "net [$net getName] has no wire after routing"
    }
  }
  set passes 0
  while {[check_antennas] && $passes < 3} {
    repair_antennas -iterations 5
    detailed_route -output_drc $out/pinclear_drc.rpt -droute_end_iter 16 -verbose 1
    incr passes
  }
  puts "antenna repair passes $passes"
  route_markers_again $out/pinclear_drc.rpt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}
check_antennas -report_file $out/pinclear_antenna.rpt
write_db $out/pinclear.odb
