# Corydon-NLE 1.25 GHz speed grade sign-off limits, from the specification
# The grade is the released block, pin for pin and in the same outline, with
# the core clock at 800 ps and the core-clock port budgets scaled with it,
# since the slicer and the performance monitor run on the same faster clock.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's macro power at 1.125 GHz, scaled by 889/800
[power.macro_mw]
fakeregfile_128x64 = 1.667
fakeram_256x128 = 2.778
fakeram7_256x32 = 0.889
fakeram7_64x28 = 0.333

[timing]
# Crossings and asynchronous inputs are bounded by one core period.
max_delay_ns = 0.8

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Ingress from the slicer, driven from logic without a flop: 65% of the period
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.52]

# Result link and done: 45% of the period
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "done"
modes = ["func"]
output_ns = [0.0, 0.36]

# Register port on the configuration clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Any other timed port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Drivers and loads of the neighbouring logic, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Throughput: one symbol per 128 cycles at four lanes
[[goal]]
figure = "bench_symbol_cycles"
max = 128

# Outline of release 1.0, so that the grade is a drop-in replacement
[[goal]]
figure = "die_area_um2"
min = 22340
max = 22341
