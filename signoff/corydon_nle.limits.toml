# Corydon-NLE sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 1.5
fakeram_256x128 = 2.5
fakeram7_256x32 = 0.8
fakeram7_64x28 = 0.3

[timing]
# Crossings and asynchronous inputs are bounded by one core period.
max_delay_ns = 0.889

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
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

# Ingress from the slicer, driven from logic without a flop
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.578]

# Result link and done
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "done"
modes = ["func"]
output_ns = [0.0, 0.4]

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
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Drivers and loads of the neighbouring logic, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Throughput: one symbol per 128 cycles at four lanes
[[goal]]
figure = "bench_symbol_cycles"
max = 128

# Outline at RTL freeze: W by 1.5W at 48% of the core, 122.04 by 183.06 um
[[goal]]
figure = "die_area_um2"
max = 22341
