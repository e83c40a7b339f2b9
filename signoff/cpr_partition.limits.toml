# Baikonur-CPR partition: limits of the specification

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

# Functional clock
[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# Scan shift
[[timing.clock]]
name = "dsp_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Memory loads for static IR
[power]
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeregfile_32x46 = 0.8

# Outline at RTL freeze: the die that holds the frozen design's routed cells, taps and
# memories (3,790 um2) at the specification's 52% utilization, with a 1.08 um core margin
[[goal]]
figure = "die_area_um2"
max = 7700
