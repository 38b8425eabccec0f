# TIMING SUMMARY
# Worst setup and hold slack of each clock at each corner, with the slew and
# capacitance misses, for the stage's summary file. The fanout count is left
# out because it crashes OpenROAD once diodes have been added by odb.
# The timer takes -path_group as a list of names, so each group is passed as a
# list of one: "path delay" passed bare names the two unknown groups "path"
# and "delay", and the timer then returns the worst path of every group.
# Recovery and removal checks form the group "asynchronous".
proc timing_summary {path} {
  set handle [open $path w]
  set groups [concat [lmap clock [all_clocks] {get_name $clock}] {{path delay} asynchronous}]
  foreach corner {slow fast} {
    foreach group $groups {
      foreach {check kind} {max setup min hold} {
        set paths [find_timing_paths -path_group [list $group] -path_delay $check -corner $corner -group_path_count 1]
        if {[llength $paths]} {
          puts $handle [format "%-4s %-5s %-10s %8.3f ns" $corner $kind $group [get_property [lindex $paths 0] slack]]
        }
      }
    }
  }
  puts $handle [format "setup tns %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "hold tns %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $handle [format "setup violators %d" [sta::endpoint_violation_count max]]
  puts $handle [format "hold violators %d" [sta::endpoint_violation_count min]]
  puts $handle [format "slew violators %d" [sta::max_slew_violation_count]]
  puts $handle [format "capacitance violators %d" [sta::max_capacitance_violation_count]]
  close $handle
  puts [exec cat $path]
}

# PATH REPORTS
proc timing_paths {path} {
  file delete $path
  foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 \
      -corner slow -fields {slew cap fanout} -digits 3 >> $path
    report_checks -path_delay min -path_group [get_name $clock] -group_path_count 3 \
      -corner fast -fields {slew cap fanout} -digits 3 >> $path
  }
  report_checks -path_delay max -path_group [list {path delay}] -group_path_count 3 -corner slow -digits 3 >> $path
}

# CELL COUNT
# Standard cells that carry logic: fill, taps and decaps are left out.
proc logic_cell_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]] \
        || [string match *antenna* [$master getName]]} continue
    incr count
  }
  return $count
}
