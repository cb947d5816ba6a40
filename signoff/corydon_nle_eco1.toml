# Corydon-NLE release 1.2 ECO sign-off configuration, 1.125 GHz

include = "signoff/corydon_nle.limits.toml"
design = "design_eco1.json"
patience = 4

[files]
synth = "build/flow/eco1/results/asap7/corydon_nle/eco1/1_2_yosys.v"
odb = "build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb"
gds = "build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/corydon_nle_eco1.tcl", "constraints/corydon_nle_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corydon_nle_eco1.tcl", "constraints/corydon_nle_shift.sdc"]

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
# clk at 889 ps that ends, and the first burst starts, at 25,398.8 ns (the
# register port's acknowledge crosses from clk, so the time follows the
# period).
from_ns = 25398

# Goals of release 1.2
# Chip-level flat timing reads hold inside the block 4 to 6 ps worse than the
# block alone, so the ECO holds +10 ps at the block.
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "bench_symbol_cycles"
max = 128

# Committed hand-off views, refreshed by make views-release ECO=eco1
[[rebuilt]]
committed = "views/eco1/corydon_nle.lef"
built = "build/views/eco1/corydon_nle.lef"

[[rebuilt]]
committed = "views/eco1/corydon_nle_*.lib"
built = "build/views/eco1/corydon_nle_*.lib"

# Faults for the project's own checks
# Each build changes a file of the copy in place, and each command is the
# check as the Makefile runs it.
[[fault]]
name = "floorplan_pin_edge"
build = "env TARGET=build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb openroad -exit -no_init tests/faults/floorplan_pin_edge.tcl"
command = "env ODB=build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "check_floorplan: FAIL port done is on the west edge, not east"
needs = ["build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb"]

[[fault]]
name = "floorplan_macro_moved"
build = "env TARGET=build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb openroad -exit -no_init tests/faults/floorplan_macro_moved.tcl"
command = "env ODB=build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb START_ODB=build/flow/base/results/asap7/corydon_nle/base/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "check_floorplan: FAIL 1 of 8 macros differ from the start database"
needs = ["build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb", "build/flow/base/results/asap7/corydon_nle/base/6_final.odb"]

[[fault]]
name = "floorplan_grid_changed"
build = "env TARGET=build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb openroad -exit -no_init tests/faults/floorplan_grid_changed.tcl"
command = "env ODB=build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb START_ODB=build/flow/base/results/asap7/corydon_nle/base/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "check_floorplan: FAIL power grid net VDD differs from the start database"
needs = ["build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb", "build/flow/base/results/asap7/corydon_nle/base/6_final.odb"]

[[fault]]
name = "slvt_swap"
build = "env TARGET=build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb openroad -exit -no_init tests/faults/slvt_swap.tcl"
command = "env ODB=build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb openroad -exit -no_init scripts/slvt_share.tcl"
says = "slvt_share: FAIL"
needs = ["build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb"]

[[fault]]
name = "spare_untied"
build = "env TARGET=build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb openroad -exit -no_init tests/faults/spare_untied.tcl"
command = "env ODB=build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb openroad -exit -no_init scripts/spare_report.tcl"
says = "spare_report: FAIL spare inputs not tied to the TIELO net of their own cluster"
needs = ["build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb"]

[[fault]]
name = "history_port_name"
build = "env TARGET=build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb openroad -exit -no_init tests/faults/history_port_name.tcl"
command = "make history-report ECO=eco1 RUN=fault HISTORY_REPORT=build/history/eco1/history_ports.rst"
says = "history_ports: FAIL found 23 read ports"
needs = ["build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb"]

[[fault]]
name = "clock_tree_removed"
build = "env TARGET=build/flow/eco1/results/asap7/corydon_nle/eco1/4_cts.odb openroad -exit -no_init tests/faults/clock_tree_removed.tcl"
command = "env ODB=build/flow/eco1/results/asap7/corydon_nle/eco1/4_cts.odb openroad -exit -no_init scripts/clock_report.tcl"
says = "clock_report: ERROR clock cfg_clk has no clock tree"
needs = ["build/flow/eco1/results/asap7/corydon_nle/eco1/4_cts.odb"]

[[fault]]
name = "xcheck_res_valid_reset"
patch = "tests/faults/xcheck_res_valid_reset.patch"
command = "scripts/xcheck.sh"
says = "res_valid is unknown"

[[fault]]
name = "scan_enable_low"
build = "env TARGET=build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb openroad -exit -no_init tests/faults/scan_enable_low.tcl"
command = "scripts/scan_shift.sh build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb"
says = "scan_shift: chain 3 has"
needs = ["build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb"]

[[fault]]
name = "model_arc"
build = "env TARGET=build/views/eco1/corydon_nle_slow.lib tclsh tests/faults/model_arc.tcl"
command = "make views-compare ECO=eco1"
says = "compare_views: ing_valid clk setup_rising rise model"
needs = ["build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb", "build/views/eco1/corydon_nle_slow.spef", "build/views/eco1/corydon_nle_fast.spef"]
release = true

[[fault]]
name = "scan_enable_open"
build = "env TARGET=build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb openroad -exit -no_init tests/faults/scan_enable_open.tcl"
command = "env ODB=build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says = "scan flops take SE from elsewhere than scan_en"
needs = ["build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb"]

[[fault]]
name = "floorplan_lef_pin"
build = "env TARGET=build/views/eco1/corydon_nle.lef tclsh tests/faults/floorplan_lef_pin.tcl"
command = "env ODB=build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb LEF=build/views/eco1/corydon_nle.lef RELEASED_LEF=views/corydon_nle.lef openroad -exit -no_init scripts/check_floorplan.tcl"
says = "differences from views/corydon_nle.lef, first PIN res_valid differs"
needs = ["build/flow/eco1/results/asap7/corydon_nle/eco1/6_final.odb", "build/views/eco1/corydon_nle.lef"]

# Frozen table, written by scripts/frozen_except.py
# Placement: the gates that the functional patch removed, because the
# changed cones no longer use them (149, from the functional stage's report).
# Clock tree: the 16 new registers of the BURST register and its copy,
# each on a leaf of an existing tree, and the spare flip-flops, whose
# clock pins are tied low.
[frozen]
start = "build/flow/base/results/asap7/corydon_nle/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_69756_", "_69757_", "_69758_", "_69764_", "_69766_", "_69769_",
  "_69771_", "_69774_", "_69776_", "_69778_", "_69783_", "_69784_",
  "_69785_", "_69786_", "_69787_", "_69788_", "_69790_", "_69791_",
  "_69792_", "_69794_", "_69797_", "_69798_", "_69799_", "_69801_",
  "_69802_", "_69803_", "_69804_", "_69806_", "_69808_", "_69809_",
  "_69810_", "_69811_", "_69812_", "_69813_", "_69815_", "_69818_",
  "_69820_", "_69821_", "_70357_", "_70359_", "_70360_", "_70361_",
  "_70362_", "_71860_", "_71861_", "_71862_", "_71863_", "_71864_",
  "_71865_", "_71866_", "_71867_", "_71868_", "_71869_", "_71870_",
  "_71871_", "_71879_", "_71880_", "_71881_", "_71882_", "_71883_",
  "_71884_", "_71885_", "_71886_", "_71887_", "_71893_", "_71894_",
  "_71895_", "_71896_", "_71897_", "_71898_", "_71900_", "_71901_",
  "_71902_", "_71903_", "_71909_", "_71910_", "_71911_", "_71912_",
  "_71913_", "_71914_", "_71915_", "_71916_", "_71917_", "_71921_",
  "_71922_", "_71923_", "_71925_", "_71926_", "_71927_", "_71928_",
  "_71929_", "_71933_", "_71934_", "_71935_", "_71936_", "_71937_",
  "_71938_", "_71939_", "_71943_", "_71944_", "_71945_", "_71946_",
  "_71947_", "_71948_", "_71949_", "_71950_", "_71951_", "_71952_",
  "_71953_", "_71954_", "_71955_", "_71956_", "_71958_", "_71959_",
  "_71960_", "_71961_", "_71962_", "_71963_", "_71964_", "_71968_",
  "_71969_", "_71970_", "_71971_", "_71972_", "_71973_", "_71974_",
  "_71975_", "_71976_", "_71977_", "_71981_", "_71982_", "_71983_",
  "_71985_", "_71986_", "_71987_", "_71988_", "_71989_", "_91675_",
  "_91676_", "_91677_", "_91678_", "_91679_", "_91680_", "_91682_",
  "_91683_", "_91684_", "_91686_", "place7241", "place9652", "*length_copy*",
  "*burst_length*", "spare_*_flop_*",
]
reason = "release 1.2 is a functional ECO: the changed cones remove released gates, and the new registers and the spare flip-flops add clock sinks; logic and netlist change by design, so they are not kept"
# End of the frozen table
