# Corydon-NLE functional mode

# Times are in ps and loads in fF, the units of the ASAP7 standard-cell Liberty.
source /opt/signoff/sdc.tcl

# Core period and the port budgets that scale with it
# Release 1.0 runs the core at 889 ps. A speed grade sets these globals in a
# file of its own that is read first (constraints/corydon_nle_1g25.tcl).
if {![info exists ::corydon_core_period]} {
  # 65% of the period for the ingress, 45% for the result link, done and
  # the other functional core-clock ports
  set ::corydon_core_period 889
  set ::corydon_ingress_budget 578
  set ::corydon_port_budget 400
}

# Core clock
create_clock -name clk -period $::corydon_core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Scan enable
# Hold scan_en low in sign-off sessions, where the functional mode is timed alone.
# The flow leaves it free so that hold is repaired on the scan connections too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view only, so their delays take 10% either way.
foreach macro {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Port delays count from the mean clock arrival at the registers
set core_reference [at_mean_arrival clk]
set cfg_reference [at_mean_arrival cfg_clk]

# Ingress, driven from the slicer's decision logic
set ingress [get_ports {ing_valid ing_last ing_data[*]}]
set_input_delay {*}$core_reference -max $::corydon_ingress_budget $ingress
set_input_delay {*}$core_reference -min 0 $ingress

# Result link and done
set_input_delay {*}$core_reference -max $::corydon_port_budget [get_ports res_ready]
set_input_delay {*}$core_reference -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*] done}]
set_output_delay {*}$core_reference -max $::corydon_port_budget $result_outputs
set_output_delay {*}$core_reference -min 0 $result_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_reference -max 2000 $register_inputs
set_input_delay {*}$cfg_reference -min 0 $register_inputs
set_output_delay {*}$cfg_reference -max 2000 $register_outputs
set_output_delay {*}$cfg_reference -min 0 $register_outputs

# Scan ports
# Chain 7 starts with the configuration-clock registers, so its input is timed on cfg_clk.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_reference -max $::corydon_port_budget $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_input_delay {*}$cfg_reference -max $::corydon_port_budget [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_reference -max $::corydon_port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]

# Clock-domain crossings
# The register port crosses by a four-phase handshake with two-flop synchronizers
# and held data, so these paths are bounded to one core period instead of timed.
set_max_delay $::corydon_core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $::corydon_core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold has no meaning between the asynchronous clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Asynchronous resets
# The input delays only start the paths, which the bound below then replaces.
# Release 1.2 counts them from the clock edge (constraints/corydon_nle_eco1.tcl).
set core_reset_reference $core_reference
set cfg_reset_reference $cfg_reference
if {[info exists ::corydon_reset_from_edge]} {
  set core_reset_reference [list -clock clk]
  set cfg_reset_reference [list -clock cfg_clk]
}
set_input_delay {*}$core_reset_reference -max $::corydon_port_budget [get_ports rst_n]
set_input_delay {*}$core_reset_reference -min 0 [get_ports rst_n]
set_input_delay {*}$cfg_reset_reference -max $::corydon_port_budget [get_ports cfg_rst_n]
set_input_delay {*}$cfg_reset_reference -min 0 [get_ports cfg_rst_n]
# Each reset enters a two-flop synchronizer in its own domain, so its path is bounded, not timed.
set_max_delay $::corydon_core_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The synchronizer's first stage takes the reset at any time.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
