# CLOCKS
# The tester drives the three clocks in phase at 20 MHz.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_bus -period 50.0 [get_ports clk_bus]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]

set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
set_case_analysis 1 [get_ports test_mode] ;# gates pass the clock, resets bypass their synchronizers
set_case_analysis 1 [get_ports scan_en]   ;# scan flops shift

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports res_*]

source /opt/signoff/sdc.tcl

# Every port has a fifth of the shift period outside the block.
set budget 10.0

# CORE PORTS
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {ev0_valid ev0_data[*] ev1_valid ev1_data[*] res_ready test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {ev0_ready ev1_ready res_valid res_data[*] scan_out[*]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# PASS-THROUGH
set bus [at_mean_arrival clk_bus]
set_input_delay {*}$bus -max $budget [get_ports {pt_in[*]}]
set_input_delay {*}$bus -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$bus -max $budget [get_ports {pt_out[*]}]
set_output_delay {*}$bus -min 0.0 [get_ports {pt_out[*]}]

# REGISTER PORT
set host [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$host -max $budget $register_inputs
set_input_delay {*}$host -min 0.0 $register_inputs
set_output_delay {*}$host -max $budget $register_outputs
set_output_delay {*}$host -min 0.0 $register_outputs

# RESETS
# An input delay of zero at each reset pin's own clock gives the bound below a start.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_bus [get_ports rst_bus_n]
set_input_delay 0.0 -clock clk_reg [get_ports rst_reg_n]
set reset_ports [get_ports {rst_core_n rst_bus_n rst_reg_n}]

# In test mode the reset pins reach every register directly. They are held under 8 ns
# and have no hold check, as in functional mode.
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports ;# no hold check on an asynchronous path

# REGISTER PORT TO CORE
# The captures of the register port's asynchronous crossing take SCD while shifting, so
# their D pins carry nothing, and the late core tree would fail their hold checks.
set_false_path -hold -to [get_pins {u_config.access_*/D u_config.u_request_sync.first_stage*/D}] ;# D is idle in shift
