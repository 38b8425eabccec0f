# ROUTER MARKERS
# The router's search and repair can stall on a few markers: run 10's ECO
# stage ended with 10 after 16 passes (Metal5 shorts between signal nets in
# the pile-up tables' channel, a signal against a gated clock, an output pin
# against the clk_reg pin), the stubborn passes taking up to 16 minutes each
# without change. The nets that a router report names lose their wires and
# get new guides, so that the next route starts them afresh.

# The signal and clock nets named in the markers of a router report.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $report]} {
    error "router report $report is missing"
  }
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\[ [ \\] ]} $name]]
      }
      if {$net eq "NULL"} {
        error "router report $report names $name, which is no net"
      }
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $handle
  return [dict values $nets]
}

# Takes up the wires of the given nets. Called between
# global_route -start_incremental and -end_incremental; a net whose pins
# did not change is marked for new guides by connecting its first pin again.
proc take_up_nets {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      # The spare cells and their nets are dont_touch, which forbids the
      # reconnection, so their flags are lifted for it.
      set inst [$iterm getInst]
      set kept [list [$net isDoNotTouch] [$inst isDoNotTouch]]
      $net setDoNotTouch 0
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $net setDoNotTouch [lindex $kept 0]
      $inst setDoNotTouch [lindex $kept 1]
    }
  }
  return [llength $nets]
}

# Routes again, up to twice, the nets that the report still names after a
# detailed route.
proc route_markers_again {report} {
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set nets [marker_nets $report]
    if {![llength $nets]} {
      return
    }
    global_route -start_incremental
    puts "router markers: nets routed again [take_up_nets $nets] (attempt $attempt)"
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter 16 -verbose 1
  }
}

# Port nets whose wire no longer reaches the port's pin. A path that touches
# the pin must run on from it, by a second point or a via. In run 21 an ECO
# round left clk_core's segment at its pin out, with no marker, and the
# extraction then had the net without terminals.
proc port_opens {} {
  set opens {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set reached 0
    set touching 0
    set points 0
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
        set touching 0
        set points 0
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {$x >= [$pin xMin] && $x <= [$pin xMax] && $y >= [$pin yMin] && $y <= [$pin yMax]} {
          set touching 1
        }
        incr points
        if {$touching && $points > 1} {
          set reached 1
        }
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        if {$touching} {
          set reached 1
        }
      }
    }
    if {!$reached} {
      lappend opens $net
    }
  }
  return $opens
}

# Routes again, up to twice, the port nets that port_opens finds.
proc route_port_opens {report} {
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set nets [port_opens]
    if {![llength $nets]} {
      return
    }
    global_route -start_incremental
    puts "port nets open at the pin: [join [lmap net $nets {$net getName}]], routed again [take_up_nets $nets] (attempt $attempt)"
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter 16 -verbose 1
  }
  if {[llength [port_opens]]} {
    error "port nets still open at the pin: [join [lmap net [port_opens] {$net getName}]]"
  }
}
