# Baikonur-CPR partition, 900 MHz grade: limits of the specification

kind = "block"
kit = "asap7"

# Twice the planned 27,000 cells, as a hard ceiling
cells = 54000

[limits]
size_ratio = 1.0
# 3% per rail, shared with the top's 2.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional clock, 900 MHz
[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# Scan shift
[[timing.clock]]
name = "dsp_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Memory loads for static IR, scaled from the 800 MHz figures by 900/800
[power]
macro_mw.fakeregfile_64x64 = 1.35
macro_mw.fakeregfile_32x46 = 0.9

# The slot that the DSP floorplan holds for the block, as for the 800 MHz grade
[[goal]]
figure = "die_area_um2"
max = 7700
