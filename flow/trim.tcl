source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

# TRIM
# The clock-pin stage reroutes the nets of its clock buffers and antenna
# diodes after the ECO stage has judged timing, and can cost a few
# picoseconds: run 12's ranger_dual came out of it at -0.001 ns on one
# endpoint, after +0.005 ns at the end of the ECO stage. This stage reads
# the extraction of the clock-pin stage's database at each corner. Where
# every path group meets timing with no slew or capacitance miss, it writes
# the database unchanged. Otherwise it sizes cells and swaps pins on the
# failing paths (no buffers, since new nets have no wire to size them by),
# moves only the resized cells, and routes the touched nets again.
set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out/clockfix.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] routing_layers.tcl]
source [file join [file dirname [info script]] markers.tcl]
set_dont_use $dont_use

proc read_extraction {db name} {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$::out/$name.spef \
    openroad -no_init -exit [file join [file dirname [info script]] extract.tcl] > $::out/$name.log 2>@1
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $::out/$name.spef > $::out/${name}_$corner.spef
    read_spef -corner $corner $::out/${name}_$corner.spef
  }
}

# Every path group's worst path at both corners, as in the ECO stage.
proc timing_met {} {
  foreach corner {slow fast} {
    foreach check {max min} {
      foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1] {
        if {[get_property $path slack] < 0} {
          return 0
        }
      }
    }
  }
  return [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

# The worst slack over every path group: setup at slow, hold at fast.
proc worst {check corner} {
  set slack 1e9
  foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

read_extraction $out/clockfix.odb trim_before
timing_summary $out/trim_before.rpt

if {[timing_met]} {
  puts "trim: timing met, database unchanged"
} else {
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set connections {}
  foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
  }
  # Sizing, one cell at a time. repair_timing stopped here both ways: with
  # incremental global routing started first it rebuilt a net from the
  # clock-pin stage's guides and failed (RSZ-0074 on band[0].digits[12],
  # run 12), and without it its pin swap crashed the router's callback.
  # Each cell on the worst failing path at the slow corner, longest delay
  # first, takes its next stronger size where that raises the design's worst
  # slack, on the extracted wires, until every endpoint has 10 ps.
  global_route -start_incremental
  set sized 0
  for {set attempt 0} {$attempt < 40} {incr attempt} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -slack_max 0.01]
    if {![llength $paths]} break
    set path [lindex [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
    set worst [get_property $path slack]
    set candidates {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $previous ne ""} {
        lappend candidates [list [expr {$arrival - $previous}] [$pin instance]]
      }
      set previous $arrival
    }
    set improved 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      set inst [lindex $candidate 1]
      set db_inst [sta::sta_to_db_inst $inst]
      set master [[$db_inst getMaster] getName]
      if {[[$db_inst getMaster] isBlock] || [regexp {dfr|gcp|dll|antenna} $master]} continue
      if {![regexp {^(sg13g2_[a-z0-9]+?)_(\d+)$} $master -> function drive]} continue
      set next ""
      foreach size {2 4 8 16} {
        if {$size > $drive && [llength [get_lib_cells -quiet */${function}_$size]] && "${function}_$size" ni $::dont_use} {
          set next ${function}_$size
          break
        }
      }
      if {$next eq ""} continue
      replace_cell $inst [lindex [get_lib_cells */$next] 0]
      set now [worst max slow]
      if {$now > $worst + 0.0005 && [worst min fast] >= 0} {
        puts [format "trim: %s %s -> %s, worst slack %.4f -> %.4f ns" [get_full_name $inst] $master $next $worst $now]
        incr sized
        set improved 1
        break
      }
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
    if {!$improved} {
      puts "trim: no single size step on the worst path raises the worst slack"
      break
    }
  }
  puts "trim: cells sized $sized"

  # HOLD
  # An endpoint that misses hold at the fast corner by a few picoseconds gets
  # a small buffer ahead of its data pin, where its setup slack at the slow
  # corner has room for it. Run 21's base ended its ECO rounds 8 ps short.
  # The endpoints are listed before any other search or edit, which frees
  # the paths (a crash in ranger_dual's first trim of run 21).
  set held 0
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -slack_max 0.005] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "input"} {
      lappend endpoints [get_full_name $pin] [get_property $path slack]
    }
  }
  foreach {name slack} $endpoints {
    set pin [get_pins $name]
    set setup [find_timing_paths -to $pin -path_delay max -corner slow]
    if {![llength $setup] || [get_property [lindex $setup 0] slack] < 0.3} continue
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name "trim_hold_$held" -net_name "trim_hold_net_$held"
    puts [format "trim: hold buffer ahead of %s (hold %.3f ns)" $name $slack]
    incr held
  }
  puts "trim: hold buffers $held"

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {SIGNAL CLOCK} && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  # A stop at the router's connectivity check (DRT-0206) on a net that the
  # edit did not touch runs the stage again with that net in TRIM_REROUTE.
  if {[info exists ::env(TRIM_REROUTE)]} {
    foreach name $::env(TRIM_REROUTE) {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL"} {
        error "TRIM_REROUTE: no net $name"
      }
      dict set touched [$net getName] $net
    }
  }
  # The nets under the rule clock_trunk break in the router's incremental
  # runs (DRT-0206), so they are routed again whole as well.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  puts "trim: nets rerouted [take_up_nets [dict values $touched]]"
  global_route -end_incremental
  detailed_route -output_drc $out/trim_drc.rpt -droute_end_iter 16 -verbose 1
  foreach net [dict values $touched] {
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
      error "net [$net getName] has no wire after routing"
    }
  }
  set passes 0
  while {[check_antennas] && $passes < 3} {
    repair_antennas -iterations 1 -diode_only
    detailed_route -output_drc $out/trim_drc.rpt -droute_end_iter 16 -verbose 1
    incr passes
  }
  route_port_opens $out/trim_drc.rpt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}
check_antennas -report_file $out/trim_antenna.rpt
write_db $out/trim.odb
