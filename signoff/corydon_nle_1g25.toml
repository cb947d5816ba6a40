# Corydon-NLE 1.25 GHz grade sign-off configuration

include = "signoff/corydon_nle_1g25.limits.toml"
design = "design_1g25.json"
patience = 4

[files]
synth = "build/flow/1g25/results/asap7/corydon_nle/1g25/1_2_yosys.v"
odb = "build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb"
gds = "build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/corydon_nle_1g25.tcl", "constraints/corydon_nle_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corydon_nle_1g25.tcl", "constraints/corydon_nle_shift.sdc"]

# Kit macros with project simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; scan_en selects shift and is 0 in functional mode"

# Resets and the register-port crossing
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside resets, each taken through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.cfg_request*", "u_regport.core_acknowledge*", "u_regport.cfg_active*", "u_regport.core_active*"]
reason = "four-phase request and acknowledge, and the active flag of each side, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.cmd_we*", "u_regport.cmd_addr*", "u_regport.cmd_wdata*", "u_regport.held_rdata*"]
reason = "the request's write flag, address and data and the read data are loaded only on a handshake step and read only after the synchronized request or acknowledge"

# Cells and ports that the structure check asks about
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "DLLx1 lockup latch where scan chain 7 passes from its cfg_clk registers to its clk registers"

[[allow]]
what = "constant_output"
names = ["res_data[40]", "res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]", "res_data[47]", "res_data[48]", "res_data[49]", "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]"]
reason = "result payload bits above the 40-bit power sums are unused in every beat and are 0 (interface, result record)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register or window word has a field above bit 25 (interface, register map), so writes ignore bits 31 to 26"

# Power workload
[power]
workload = "test=workload"
# Power is averaged over the four bursts alone. The run first writes every
# SCHED and COEF word through the register port with the engine at rest; with
# clk at 800 ps that ends, and the first burst starts, at 24,433.8 ns (the
# register port's acknowledge crosses from clk, so the time follows the
# period).
from_ns = 24433

# Committed hand-off views, refreshed by make views-release GRADE=1g25
[[rebuilt]]
committed = "views/1g25/corydon_nle.lef"
built = "build/views/1g25/corydon_nle.lef"

[[rebuilt]]
committed = "views/1g25/corydon_nle_*.lib"
built = "build/views/1g25/corydon_nle_*.lib"

# Faults for the project's own checks
# Each build changes a file of the copy in place, and each command is the
# check as the Makefile runs it.
[[fault]]
name = "floorplan_pin_edge"
build = "env TARGET=build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb openroad -exit -no_init tests/faults/floorplan_pin_edge.tcl"
command = "env ODB=build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "check_floorplan: FAIL port done is on the west edge, not east"
needs = ["build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb"]

[[fault]]
name = "slvt_swap"
build = "env TARGET=build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb openroad -exit -no_init tests/faults/slvt_swap.tcl"
command = "env ODB=build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb openroad -exit -no_init scripts/slvt_share.tcl"
says = "slvt_share: FAIL"
needs = ["build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb"]

[[fault]]
name = "history_port_name"
build = "env TARGET=build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb openroad -exit -no_init tests/faults/history_port_name.tcl"
command = "make history-report GRADE=1g25 RUN=fault HISTORY_REPORT=build/history/1g25/history_ports.rst"
says = "history_ports: FAIL found 23 read ports"
needs = ["build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb"]

[[fault]]
name = "clock_tree_removed"
build = "env TARGET=build/flow/1g25/results/asap7/corydon_nle/1g25/4_cts.odb openroad -exit -no_init tests/faults/clock_tree_removed.tcl"
command = "env ODB=build/flow/1g25/results/asap7/corydon_nle/1g25/4_cts.odb openroad -exit -no_init scripts/clock_report.tcl"
says = "clock_report: ERROR clock cfg_clk has no clock tree"
needs = ["build/flow/1g25/results/asap7/corydon_nle/1g25/4_cts.odb"]

[[fault]]
name = "xcheck_res_valid_reset"
patch = "tests/faults/xcheck_res_valid_reset.patch"
command = "scripts/xcheck.sh"
says = "res_valid is unknown"

[[fault]]
name = "scan_enable_low"
build = "env TARGET=build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb openroad -exit -no_init tests/faults/scan_enable_low.tcl"
command = "scripts/scan_shift.sh build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb"
says = "scan_shift: chain 3 has"
needs = ["build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb"]

[[fault]]
name = "model_arc"
build = "env TARGET=build/views/1g25/corydon_nle_slow.lib tclsh tests/faults/model_arc.tcl"
command = "make views-compare GRADE=1g25"
says = "compare_views: ing_valid clk setup_rising rise model"
needs = ["build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb", "build/views/1g25/corydon_nle_slow.spef", "build/views/1g25/corydon_nle_fast.spef"]
release = true

[[fault]]
name = "scan_enable_open"
build = "env TARGET=build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb openroad -exit -no_init tests/faults/scan_enable_open.tcl"
command = "env ODB=build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "scan flops take SE from elsewhere than scan_en"
needs = ["build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb"]

[[fault]]
name = "floorplan_lef_pin"
build = "env TARGET=build/views/1g25/corydon_nle.lef tclsh tests/faults/floorplan_lef_pin.tcl"
command = "env ODB=build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb LEF=build/views/1g25/corydon_nle.lef RELEASED_LEF=views/corydon_nle.lef openroad -exit -no_init scripts/check_floorplan.tcl"
says = "differences from views/corydon_nle.lef, first PIN res_valid differs"
needs = ["build/flow/1g25/results/asap7/corydon_nle/1g25/6_final.odb", "build/views/1g25/corydon_nle.lef"]
