# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_bus -period 6.25 [get_ports clk_bus]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.1875 [get_clocks clk_bus]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# The flow leaves both controls free, so that repair buffers the scan enable and fixes hold
# on the shift paths as well.
if {![info exists ::test_controls_free] || !$::test_controls_free} {
  set_case_analysis 0 [get_ports test_mode] ;# gates follow their enables, synchronizers drive the resets, scan flops take D
} else {
  # The enable changes only in shift mode, where the clocks run at 20 MHz, so its tree is
  # held to a shift cycle less the port budget and not to a core cycle.
  set_max_delay 40.0 -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports res_*]

source /opt/signoff/sdc.tcl

# EVENT LANES
set core [at_mean_arrival clk_core]
set lane_inputs [get_ports {ev0_valid ev0_data[*] ev1_valid ev1_data[*]}]
set lane_outputs [get_ports {ev0_ready ev1_ready}]
set_input_delay {*}$core -max 3.3 $lane_inputs
set_input_delay {*}$core -min 0.0 $lane_inputs
set_output_delay {*}$core -max 3.3 $lane_outputs
set_output_delay {*}$core -min 0.0 $lane_outputs

# RESULT PORT
set_input_delay {*}$core -max 4.2 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 4.2 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*]}]

# TEST PORTS
set test_budget [expr {0.2 * 8.333}]
set_input_delay {*}$core -max $test_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# PASS-THROUGH
set bus [at_mean_arrival clk_bus]
set_input_delay {*}$bus -max 2.8 [get_ports {pt_in[*]}]
set_input_delay {*}$bus -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$bus -max 3.1 [get_ports {pt_out[*]}]
set_output_delay {*}$bus -min 0.0 [get_ports {pt_out[*]}]

# REGISTER PORT
set host [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$host -max 16.0 $register_inputs
set_input_delay {*}$host -min 0.0 $register_inputs
set_output_delay {*}$host -max 16.0 $register_outputs
set_output_delay {*}$host -min 0.0 $register_outputs

# RESETS
# An input delay of zero at each reset pin's own clock gives the bound below a start.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_bus [get_ports rst_bus_n]
set_input_delay 0.0 -clock clk_reg [get_ports rst_reg_n]
set reset_ports [get_ports {rst_core_n rst_bus_n rst_reg_n}]

# The reset pins are asynchronous. Each path from them, to the synchronizers and in test
# mode to every register, is held under one core cycle and has no hold check.
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports ;# no hold check on an asynchronous path

# REGISTER PORT TO CORE
# The request enters the core through a two-flop synchronizer. The bound keeps the wire
# below one core cycle, so a request is seen at most one edge late.
set_max_delay 8.0 -ignore_clock_latency -to [get_pins u_config.u_request_sync.first_stage*/D]
set_false_path -hold -to [get_pins u_config.u_request_sync.first_stage*/D] ;# no hold check on an asynchronous path

set held_words [get_cells {u_register_port.hold_*}]
set copies [get_cells {u_config.access_*}]
# The core copies the held address, data and write flag at least two core edges after the
# request reaches its synchronizer. Under one core cycle, the words have settled by then.
set_max_delay 8.0 -ignore_clock_latency -from $held_words -to $copies
set_false_path -hold -from $held_words -to $copies ;# no hold check on an asynchronous path

# CORE TO REGISTER PORT
set handshake_syncs [get_pins {u_register_port.u_ack_sync.first_stage*/D u_register_port.u_core_reset_sync.first_stage*/D}]
# The acknowledge and the core's reset state enter clk_reg through two-flop synchronizers.
set_max_delay 8.0 -ignore_clock_latency -to $handshake_syncs
set_false_path -hold -to $handshake_syncs ;# no hold check on an asynchronous path

set read_words [get_cells {u_config.read_hold*}]
set read_captures [get_cells {u_register_port.reg_rdata*}]
# The read word is loaded no later than the acknowledge rises and is taken two clk_reg edges
# after the acknowledge reaches its synchronizer, so a bound of one core cycle leaves it settled.
set_max_delay 8.0 -ignore_clock_latency -from $read_words -to $read_captures
set_false_path -hold -from $read_words -to $read_captures ;# no hold check on an asynchronous path

# SCAN PATHS
set lockups [get_cells scan_lockup_*]
# The lockup latches join the scan segments of clk_core, clk_bus and clk_reg in the last
# chain. The scan flops' SCD checks have no condition on SCE, so the hops out of the
# latches are timed as crossings although the scan enable holds them idle. They keep a bound.
set_max_delay 8.0 -ignore_clock_latency -from $lockups
set_false_path -hold -from $lockups ;# no hold check on a path that is idle here
