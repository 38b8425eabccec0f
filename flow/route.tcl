source [file join [file dirname [info script]] setup.tcl]

set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out/grt.odb

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $out/route_drc.rpt -verbose 1

check_antennas -report_file $out/route_antenna.rpt
write_db $out/route.odb
