# Corydon-NLE scan shift mode

# Times are in ps and loads in fF, the units of the ASAP7 standard-cell Liberty.
source /opt/signoff/sdc.tcl

# Core period, which bounds the reset paths below
# Release 1.0 runs the core at 889 ps. A speed grade sets it in a file of its
# own that is read first (constraints/corydon_nle_1g25.tcl).
if {![info exists ::corydon_core_period]} {
  set ::corydon_core_period 889
}

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock
# The tester drives both clocks in phase, so the chains cross between them
# through a lockup latch and are timed as synchronous paths.
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Scan enable
# Hold scan_en high in sign-off sessions, where shift is timed alone. The flow
# leaves it free, because OpenSTA passes no edge through an ICG whose SE is
# held high and the gated registers would go untimed there.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 1 [get_ports scan_en]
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

# Scan ports
# Chain 7 starts with the configuration-clock registers, so its input is timed on cfg_clk.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_reference -max 4000 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_input_delay {*}$cfg_reference -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_reference -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]

# Functional ports, held by the tester during shift
set core_inputs [get_ports {ing_valid ing_last ing_data[*] res_ready}]
set_input_delay {*}$core_reference -max 4000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set core_outputs [get_ports {res_valid res_data[*] done}]
set_output_delay {*}$core_reference -max 4000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_reference -max 4000 $register_inputs
set_input_delay {*}$cfg_reference -min 0 $register_inputs
set_output_delay {*}$cfg_reference -max 4000 $register_outputs
set_output_delay {*}$cfg_reference -min 0 $register_outputs

# Register-port crossing
# The functional handshake registers launch into the other domain only through
# synchronizers or held data. Their clock trees are built apart, so hold is not
# checked on these paths. Scan paths between the domains start at the lockup
# latch instead and keep their hold check.
set cfg_launch [get_cells {u_regport.cfg_request* u_regport.cfg_active* u_regport.cmd_we* u_regport.cmd_addr* u_regport.cmd_wdata*}]
set core_launch [get_cells {u_regport.core_acknowledge* u_regport.core_active* u_regport.held_rdata*}]
set_false_path -hold -from $cfg_launch -to [get_clocks clk]
set_false_path -hold -from $core_launch -to [get_clocks cfg_clk]

# Asynchronous resets
# The input delays only start the paths, which the bound below then replaces,
# so they stay at zero here, where the shift budget is longer than the bound.
# Release 1.2 counts them from the clock edge (constraints/corydon_nle_eco1.tcl).
set core_reset_reference $core_reference
set cfg_reset_reference $cfg_reference
if {[info exists ::corydon_reset_from_edge]} {
  set core_reset_reference [list -clock clk]
  set cfg_reset_reference [list -clock cfg_clk]
}
set_input_delay {*}$core_reset_reference 0 [get_ports rst_n]
set_input_delay {*}$cfg_reset_reference 0 [get_ports cfg_rst_n]
# Each reset enters a two-flop synchronizer in its own domain, so its path is bounded, not timed.
set_max_delay $::corydon_core_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The synchronizer's first stage takes the reset at any time.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
