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
reason = "DLLx1 lockup latch where scan chain 7 passes from the clk registers to the cfg_clk registers"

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

# Goals of release 1.2
# Chip-level flat timing reads hold inside the block 4 to 6 ps worse than the
# block alone, so the ECO holds +10 ps at the block.
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "bench_symbol_cycles"
max = 128

