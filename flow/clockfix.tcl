source [file join [file dirname [info script]] setup.tcl]

set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out/eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] routing_layers.tcl]
source [file join [file dirname [info script]] markers.tcl]

# The nets under a non-default rule (the clock roots' clock_trunk). The
# router's incremental runs break their wires (DRT-0206), so each route of
# this stage takes them up whole with the nets that it touched.
proc rule_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# The router report is this stage's own: one left by an earlier run would
# name nets of another database.
file delete $out/clockfix_drc.rpt

# CLOCK PIN SLEW
# The specification allows 150 ps of slew at a register's clock pin at the
# typical corner. The tree builder hangs a few registers straight on a long
# branch net, whose far end exceeds it after routing. Each such register
# gets a buffer of its own beside it. Only the typical corner is loaded,
# with the extraction as it is.
foreach lib [liberty_files typical] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
exec env EXTRACT_DB=$out/eco.odb EXTRACT_SPEF=$out/clockfix.spef \
  openroad -no_init -exit [file join [file dirname [info script]] extract.tcl] > $out/clockfix_extract.log 2>@1
read_spef $out/clockfix.spef

set limit 0.140
set slow {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $limit} {
    dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
  }
}

remove_fillers
# Incremental global routing starts ahead of the edit, so that it routes
# the new nets too.
global_route -start_incremental

# The router can stop at its final connectivity check on a net that the
# edit did not touch (DRT-0206 on pt_out[48] in run 10). make then runs the
# stage again with the nets it named in CLOCKFIX_REROUTE: they lose their
# wires and get new guides here.
set rerouted {}
if {[info exists ::env(CLOCKFIX_REROUTE)]} {
  foreach name $::env(CLOCKFIX_REROUTE) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "CLOCKFIX_REROUTE: no net $name"
    }
    take_up_nets [list $net]
    lappend rerouted $net
  }
  puts "nets routed again: [llength $rerouted]"
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set buffers 0
dict for {net pins} $slow {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
  set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
    -buffer_name "clockfix_$buffers" -net_name "clockfix_net_$buffers"
  puts "clock pins buffered on $net: [llength $pins]"
  incr buffers
}
puts "clock pin buffers $buffers"

if {!$buffers && ![llength $rerouted]} {
  global_route -end_incremental
} else {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Only the split nets are routed again.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "clockfix: rule nets routed again [take_up_nets [rule_nets]]"
  global_route -end_incremental
  detailed_route -output_drc $out/clockfix_drc.rpt -droute_end_iter 16 -verbose 1
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
      error "net [$net getName] has no wire after routing"
    }
  }
  set passes 0
  while {[check_antennas] && $passes < 3} {
    repair_antennas -iterations 1 -diode_only
    detailed_route -output_drc $out/clockfix_drc.rpt -droute_end_iter 16 -verbose 1
    incr passes
  }
  route_port_opens $out/clockfix_drc.rpt
}

# ANTENNA MARGIN
# The kit's deck with the stricter driver rule counts the Metal1 area at
# each gate into the cumulative ratio, which the router's check leaves out.
# On run 7 two gates stood at 199.8 by the router's count (limit 200) and at
# 200.2 and 202.5 by the deck's. repair_antennas applies no margin to a
# detailed-routed design (with -ratio_margin 50 it found nothing on run 7),
# so each gate whose ratio by the router's count is within 10% of its limit
# gets a diode beside it here. A net is read only if its wire could reach
# 170 on its smallest gate: at most 0.25 um2 of metal a micron of wire
# (0.2 um wires, vias and line ends), over that gate's area from the
# library.
proc gate_areas {lef} {
  set areas {}
  set handle [open $lef]
  set macro ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      dict set areas $macro/$pin $area
    }
  }
  close $handle
  return $areas
}

proc wire_lengths {file} {
  report_wire_length -net * -detailed_route -file $file
  set lengths {}
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    if {![regexp {^drt: (\S+) ([0-9.]+) } $line -> name length]} {
      error "unread line in $file: $line"
    }
    dict set lengths $name $length
  }
  close $handle
  return $lengths
}

proc antenna_margin_gates {block nets lengths} {
  global gate_area
  set gates {}
  foreach net $nets {
    if {[$net getSigType] ni {SIGNAL CLOCK} || ![dict exists $lengths [$net getName]]} continue
    set smallest ""
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $gate_area $key]} {
        set area [dict get $gate_area $key]
        if {$smallest eq "" || $area < $smallest} {
          set smallest $area
        }
      }
    }
    if {$smallest eq "" || 0.25 * [dict get $lengths [$net getName]] < 170.0 * $smallest} continue
    tee -quiet -variable text [list check_antennas -net [$net getName] -verbose]
    set pin ""
    set ratio 0.0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
      if {[regexp {^\s*(Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> kind ratio]} continue
      if {[regexp {^\s*Required ratio:\s+([0-9.]+) \((Gate|Cumulative) area\)} $line -> required]} {
        if {$required > 0 && $ratio > 0.9 * $required && $pin ne ""} {
          dict set gates $pin [list $net $ratio $required]
        }
      }
    }
  }
  return $gates
}

set gate_area [gate_areas $cell_lef]
set antenna_master [[ord::get_db] findMaster sg13g2_antennanp]
set report [open $out/clockfix_antenna_margin.rpt w]
set candidates [$block getNets]
set count 0
# A diode beside one gate may leave another gate of the same net within the
# margin, and the router moves neighbouring wires too, so every net is read
# again after each pass, up to three reads.
for {set pass 1} {$pass <= 3} {incr pass} {
  set gates [antenna_margin_gates $block $candidates [wire_lengths $out/clockfix_wire_length.txt]]
  dict for {pin entry} $gates {
    lassign $entry net ratio required
    puts $report [format "pass %d %s net %s ratio %.2f limit %.2f" $pass $pin [$net getName] $ratio $required]
  }
  puts "antenna margin pass $pass gates [dict size $gates]"
  if {![dict size $gates]} break
  if {$pass == 3} {
    puts "antenna margin: [dict size $gates] gates still within 10% of their limits after two passes"
    break
  }
  global_route -start_incremental
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  set nets {}
  dict for {pin entry} $gates {
    set net [lindex $entry 0]
    set gate [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$gate eq "NULL"} {
      error "antenna margin: no instance for $pin"
    }
    set diode [odb::dbInst_create $block $antenna_master "margin_antenna_$count"]
    $diode setLocation {*}[$gate getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set nets [$net getName] $net
    incr count
  }
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "antenna margin: rule nets routed again [take_up_nets [rule_nets]]"
  global_route -end_incremental
  detailed_route -output_drc $out/clockfix_drc.rpt -droute_end_iter 16 -verbose 1
  dict for {name net} $nets {
    if {[$net getWire] eq "NULL"} {
      error "net $name has no wire after the antenna margin"
    }
  }
  puts "antenna margin pass $pass: diodes on [dict size $nets] nets"
}
close $report
puts "antenna margin diodes $count"

# Rerouting can push a neighbouring net over a limit (run 9's first form of
# this stage left net18363 at 244 on Metal3), so the router's own check and
# repair follow, as in the ECO stage.
set passes 0
while {[check_antennas] && $passes < 3} {
  repair_antennas -iterations 1 -diode_only
  detailed_route -output_drc $out/clockfix_drc.rpt -droute_end_iter 16 -verbose 1
  incr passes
}
puts "antenna repair passes $passes"
if {[file exists $out/clockfix_drc.rpt]} {
  route_markers_again $out/clockfix_drc.rpt
  route_port_opens $out/clockfix_drc.rpt
}
check_antennas -report_file $out/clockfix_antenna.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $out/clockfix.odb
