source [file join [file dirname [info script]] setup.tcl]

set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out/grt.odb

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# The router stops after 16 passes. A few markers that it could not clear by
# then are left to the ECO stage, which reroutes their nets alone.
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 16 -verbose 1

check_antennas -report_file $out/route_antenna.rpt
write_db $out/route.odb
