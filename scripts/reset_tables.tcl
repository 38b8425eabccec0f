source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

# CORE RESET INTO THE TABLES
# A core reset clears the registers at the table macros' pins through their
# asynchronous clears, right after the clk_core edge at which the
# synchronizer's second stage falls. The timer follows the clear-to-output
# arcs only when asked, so each input pin of the three table macros needs a
# timed path from that stage, with setup and hold met at both corners. A
# clock pin and a pin tied to a constant are listed as such.
set db_file $::env(RESET_DB)
set arcs [expr {[info exists ::env(RESET_ARCS)] ? $::env(RESET_ARCS) : 1}]
set report_file $::env(RESET_REPORT)
set_thread_count $::env(THREADS)
read_db $db_file
read_corners
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted, with the flow's scaled capacitance at each
# corner; a placed one gets placement estimates.
set routed [expr {[llength [lsearch -all -not [lmap net [$block getNets] {$net getWire}] NULL]] > 0}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
if {$routed} {
  set spef $::env(RESET_WORK)/reset_tables.spef
  exec env EXTRACT_DB=$db_file EXTRACT_SPEF=$spef \
    openroad -no_init -exit [file join [file dirname [info script]] .. flow extract.tcl] > $::env(RESET_WORK)/extract.log 2>@1
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $::env(RESET_WORK)/reset_tables_$corner.spef
    read_spef -corner $corner $::env(RESET_WORK)/reset_tables_$corner.spef
  }
} else {
  # As in the place stage, timing is read after a trial repair of slew,
  # capacitance and fanout, which is not saved.
  source [file join [file dirname [info script]] .. flow layer_rc.tcl]
  set_dont_use $dont_use
  estimate_parasitics -placement
  repair_design
  estimate_parasitics -placement
}

sta::set_preset_clr_arcs_enabled $arcs
puts "reset_tables: clear and preset arcs [expr {[sta::preset_clr_arcs_enabled] ? {timed} : {not timed}}]"

# SYNCHRONIZER AND MACROS
set stages {}
foreach register [all_registers -cells] {
  if {[string match u_core_reset*second_stage* [get_full_name $register]]} {
    lappend stages $register
  }
}
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_(pileup|search)\.u_\w+\.sram\.u_macro$} [$inst getName]]} {
    lappend tables $inst
  }
}
set failures {}
if {[llength $stages] != 1} {
  lappend failures "[llength $stages] registers match the core reset's second stage, not 1"
}
if {[llength $tables] != 3} {
  lappend failures "[llength $tables] table macros found, not 3"
}

set report [open $report_file w]
puts $report [format "%-48s %9s %9s %9s %9s" pin "setup slow" "setup fast" "hold slow" "hold fast"]
set counts {timed 0 clock 0 constant 0}
set worst {max 1e9 min 1e9}
foreach table $tables {
  foreach iterm [$table getITerms] {
    if {![$iterm isInputSignal]} continue
    set name "[$table getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "$name is not connected"
      continue
    }
    set drivers [lmap driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      [[$driver getInst] getMaster] getName
    }]
    set pin [get_pins $name]
    if {[llength $drivers] == 1 && [string match sg13g2_tie* [lindex $drivers 0]]} {
      puts $report [format "%-48s constant (%s)" $name [lindex $drivers 0]]
      dict incr counts constant
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [get_property $pin is_clock]} {
      puts $report [format "%-48s clock" $name]
      dict incr counts clock
      continue
    }

    set line [format "%-48s" $name]
    foreach check {max min} {
      foreach corner {slow fast} {
        set paths [find_timing_paths -from $stages -to $pin -path_delay $check -corner $corner -group_path_count 1]
        if {![llength $paths]} {
          append line "      none"
          lappend failures "$name has no timed $check path from the core reset at $corner"
          continue
        }
        set slack [get_property [lindex $paths 0] slack]
        append line [format " %9.3f" $slack]
        dict set worst $check [expr {min([dict get $worst $check], $slack)}]
        if {$slack < 0} {
          lappend failures [format "%s misses %s by %.3f ns at %s on the path from the core reset" $name \
            [dict get {max setup min hold} $check] [expr {-$slack}] $corner]
        }
      }
    }
    puts $report $line
    dict incr counts timed
  }
}
puts [format "reset_tables: %d table macro pins timed from the core reset, %d clock, %d constant" \
  [dict get $counts timed] [dict get $counts clock] [dict get $counts constant]]
if {[dict get $worst max] < 1e9 && [dict get $worst min] < 1e9} {
  puts [format "reset_tables: worst setup slack %.3f ns, worst hold slack %.3f ns over both corners" \
    [dict get $worst max] [dict get $worst min]]
}
if {![dict get $counts timed]} {
  lappend failures "no table macro pin is timed"
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
foreach failure [lrange $failures 0 9] {
  puts "FAIL $failure"
}
if {[llength $failures] > 10} {
  puts "FAIL and [expr {[llength $failures] - 10}] more"
}
if {[llength $failures]} {
  exit 1
}
puts "reset_tables: PASS"
