source [file join [file dirname [info script]] setup.tcl]

set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# Every line on the top metals stays at or under 5 um, so the wide-metal
# spacing of TopMetal2 never applies, rings included.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 4.0 -spacings 2.0 -core_offsets 3.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The SRAM supply pins are upright Metal4 stripes, and VDD! covers only the
# lowest 39 to 47 um of them. Metal5 straps at a 10 um pitch cross each pin
# several times and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -voltage_domains Core -cells $macros
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
