source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out/place.odb
read_corners
set ::test_controls_free 1
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_dont_use $dont_use

# TIE CELLS
# Synthesis leaves one tie cell of each kind; every load gets its own.
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# SLEW, CAPACITANCE AND FANOUT
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/resize.odb

# REPORTS
estimate_parasitics -placement
set summary $out/resize_summary.rpt
timing_summary $summary
set handle [open $summary a]
puts $handle [format "utilization %.1f%%" [utilization $block]]
puts $handle [format "cells %d" [logic_cell_count $block]]
close $handle
timing_paths $out/resize_timing.rpt
