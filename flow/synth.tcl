yosys -import
source [file join [file dirname [info script]] setup.tcl]

set top ranger
set out $::env(BUILD_DIR)
set period_ps [expr {round($::env(CLOCK_PERIOD) * 1000)}]
set slow_lib [lindex [liberty_files slow] 0]
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# LIBRARIES
foreach lib [liberty_files slow] {
  read_liberty -lib $lib
}

# RTL
foreach file $::env(RTL_FILES) {
  read_verilog -defer $file
}
hierarchy -check -top $top -chparam TAPS $::env(TAPS)

# UNITS
# Every module instanced by the top stays a unit until the cells are counted.
# The wrappers are dissolved into their units first.
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy hist_ram *table_ram* clock_gate sync_2ff
synth -top $top -flatten -booth -extra-map +/choices/kogge-stone.v
opt_clean -purge

# FLOPS
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# LOGIC
# The delay-oriented script gave faster and only slightly larger logic than
# the default one on this kit.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c} \
  -liberty $slow_lib -constr $constraints -D $period_ps {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# COUNTS
# Cells are counted per unit while the hierarchy stands, leaving out the
# buffers that ABC adds and the ties. The floorplan removes those buffers.
tee -q -o $out/synth_stat.txt stat -liberty $slow_lib
set modules [split [string trim [tee -q -s result.string select -list-mod =A:keep_hierarchy]] "\n"]

proc count {selection} {
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}

proc logic_cells {module} {
  set own [count [list =$module/t:sg13g2_* =$module/t:sg13g2_buf_* %d =$module/t:sg13g2_tie* %d]]
  foreach child $::modules {
    set instances [count [list =$module/t:$child]]
    if {$instances} {
      incr own [expr {$instances * [logic_cells $child]}]
    }
  }
  return $own
}

proc base_name {module} {
  regexp {^\$paramod\\([^\\]+)\\} $module -> module
  return $module
}

set rows {}
foreach module $modules {
  if {$module eq $top} continue
  set cells [logic_cells $module]
  foreach instance [split [string trim [tee -q -s result.string select -list =$top/t:$module]] "\n"] {
    if {$instance ne ""} {
      lappend rows [list [string range $instance [string length $top/] end] [base_name $module] $cells]
    }
  }
}
set glue [count [list =$top/t:sg13g2_* =$top/t:sg13g2_buf_* %d =$top/t:sg13g2_tie* %d]]
lappend rows [list "(top)" $top $glue]

set total 0
set report [open $out/synth_cells.txt w]
puts $report [format "%-24s %-20s %8s" instance module cells]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $report [format "%-24s %-20s %8d" {*}$row]
  incr total [lindex $row 2]
}
puts $report [format "%-24s %-20s %8d" total "TAPS=$::env(TAPS)" $total]
close $report

# NETLIST
setattr -mod -unset keep_hierarchy *
flatten
hierarchy -top $top
opt_clean -purge
tee -q -o $out/synth_flat_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
