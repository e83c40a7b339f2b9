# Baikonur-CPR top level, 900 MHz grade: limits of the specification

kind = "block"
kit = "asap7"

# Twice the planned 13,000 cells of the top's own logic, as a hard ceiling
cells = 26000

[limits]
size_ratio = 1.0
# 3% per rail, shared with the partition's 0.5%
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Crossings and asynchronous inputs: one dsp_clk period
[timing]
max_delay_ns = 1.111

# Functional clocks: dsp_clk at 900 MHz, the fabric unchanged at 400 MHz
[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift
[[timing.clock]]
name = "dsp_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Equalizer inputs: the abutting neighbor's 500 ps, as at 800 MHz
[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

# Demapper outputs: the demapper's 625 ps, as at 800 MHz
[[timing.port]]
name = "dm_*"
modes = ["func"]
output_ns = [0.0, 0.625]
load_ff = 5

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Memory loads for static IR, scaled from the 800 MHz figures by 900/800
[power]
macro_mw.fakeregfile_64x64 = 1.35
macro_mw.fakeram7_256x32 = 1.125

# 16 symbols per cycle with no stalls
[[goal]]
figure = "bench_symbols_per_cycle"
min = 16

# The slot that the DSP floorplan holds for the block, as for the 800 MHz grade
[[goal]]
figure = "die_area_um2"
max = 73500
