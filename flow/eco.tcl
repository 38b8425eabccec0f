source [file join [file dirname [info script]] setup.tcl]

set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out/route.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Filler makes way for the diodes and is placed again at the end.
remove_fillers

# ROUTER MARKERS
# The markers that the router left are counted here and not rerouted.
# Rerouting their nets (the clock ports and their neighbours) left two port
# pins without access (DRT-0206).
set markers 0
set report [open $out/route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
puts "router markers $markers"

# ANTENNAS
# Diodes go in where the routed wires break the ratio, and the router runs
# again, up to three rounds.
set rounds 0
repair_antennas -iterations 5
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 16 -verbose 1
while {[check_antennas] && $rounds < 2} {
  repair_antennas -iterations 5
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 16 -verbose 1
  incr rounds
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

check_antennas -report_file $out/eco_antenna.rpt
write_db $out/eco.odb
