# Sign-off of the partition, one subcarrier of Baikonur-CPR
include = "signoff/cpr_partition.limits.toml"
design = "designs/cpr_partition.json"

[files]
synth = "build/cpr_partition/synth/cpr_partition.v"
def = "build/cpr_partition/final/cpr_partition.def"
gds = "build/cpr_partition/final/cpr_partition.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cpr_partition.sdc"]
vars = { CPR_GRADE = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/cpr_partition.sdc"]
vars = { CPR_GRADE = "800" }

# Port budgets of the partition: every port meets a top register, which keeps 500 ps of the
# dsp_clk cycle for its own side and the wire between them.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Memories, with our own models of the kit's pins
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# The top's pilot memory, met by the bench that tests the partition in place
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "cpr_cos_sin_table"
text = ["default: quarter_cosine = 9'd0;"]
reason = "the table is only addressed with 0 to 256 (the offset and 256 minus the offset), and the default covers 257 to 511"

[[coverage.exclude]]
module = "cpr_slicer"
text = ["default: scale_magnitude = 18'd0;"]
reason = "16QAM levels fold to magnitude codes 0 and 1 only, so the default covers 16QAM codes 2 and 3, which the level clamp never gives"

# Clock gates of the delay lines, held to their rule in every cycle, and early markers read
# back one at a time, through the top as the design's bench does
[[extra_bench]]
top = "cpr_power_tb"
files = [
    "rtl/common/cpr_sync.sv",
    "rtl/common/cpr_reset_sync.sv",
    "rtl/common/cpr_ram_256x32.sv",
    "rtl/top/cpr_stream_input.sv",
    "rtl/top/cpr_stream_output.sv",
    "rtl/top/cpr_complex_multiplier.sv",
    "rtl/top/cpr_cordic.sv",
    "rtl/top/cpr_pilot_demod.sv",
    "rtl/top/cpr_joint_estimator.sv",
    "rtl/top/cpr_phase_broadcast.sv",
    "rtl/top/cpr_control_reset.sv",
    "rtl/top/cpr_ahb_slave.sv",
    "rtl/top/cpr_config_crossing.sv",
    "rtl/top/cpr_status_crossing.sv",
    "rtl/top/cpr_pilot_access_crossing.sv",
    "rtl/top/cpr_control.sv",
    "rtl/top/cpr_top.sv",
    "tb/cpr_ahb_monitor.sv",
    "build/bench/tb/cpr_top_tb.sv",
    "tb/power/cpr_power_checks.sv",
    "tb/power/cpr_power_tb.sv",
]
plusargs = ["+test=marker_drain +cases=tb/power/cases", "+test=reset_dsp +cases=build/bench/cases", "+test=config_change +cases=build/bench/cases", "+test=ahb_protocol"]
timescale = "1ns/1ps"

# The estimate line's window gate against the model's open and shut edges, and W = 8 and 16
# on every subcarrier with steps between all three windows, through the top
[[extra_bench]]
top = "cpr_window_tb"
files = [
    "rtl/common/cpr_sync.sv",
    "rtl/common/cpr_reset_sync.sv",
    "rtl/common/cpr_ram_256x32.sv",
    "rtl/top/cpr_stream_input.sv",
    "rtl/top/cpr_stream_output.sv",
    "rtl/top/cpr_complex_multiplier.sv",
    "rtl/top/cpr_cordic.sv",
    "rtl/top/cpr_pilot_demod.sv",
    "rtl/top/cpr_joint_estimator.sv",
    "rtl/top/cpr_phase_broadcast.sv",
    "rtl/top/cpr_control_reset.sv",
    "rtl/top/cpr_ahb_slave.sv",
    "rtl/top/cpr_config_crossing.sv",
    "rtl/top/cpr_status_crossing.sv",
    "rtl/top/cpr_pilot_access_crossing.sv",
    "rtl/top/cpr_control.sv",
    "rtl/top/cpr_top.sv",
    "tb/cpr_ahb_monitor.sv",
    "build/bench/tb/cpr_top_tb.sv",
    "tb/window/cpr_window_tb.sv",
]
plusargs = ["+test=window_steps +cases=tb/window/cases"]
timescale = "1ns/1ps"

# STATUS after a lone word on sc1 to sc3, at a pilot and off the pilot grid, against the values
# of the specification and the model, each cleared by a write of 1, through the top
[[extra_bench]]
top = "cpr_status_tb"
files = [
    "rtl/common/cpr_sync.sv",
    "rtl/common/cpr_reset_sync.sv",
    "rtl/common/cpr_ram_256x32.sv",
    "rtl/top/cpr_stream_input.sv",
    "rtl/top/cpr_stream_output.sv",
    "rtl/top/cpr_complex_multiplier.sv",
    "rtl/top/cpr_cordic.sv",
    "rtl/top/cpr_pilot_demod.sv",
    "rtl/top/cpr_joint_estimator.sv",
    "rtl/top/cpr_phase_broadcast.sv",
    "rtl/top/cpr_control_reset.sv",
    "rtl/top/cpr_ahb_slave.sv",
    "rtl/top/cpr_config_crossing.sv",
    "rtl/top/cpr_status_crossing.sv",
    "rtl/top/cpr_pilot_access_crossing.sv",
    "rtl/top/cpr_control.sv",
    "rtl/top/cpr_top.sv",
    "tb/cpr_ahb_monitor.sv",
    "build/bench/tb/cpr_top_tb.sv",
    "tb/status/cpr_status_tb.sv",
]
plusargs = ["+test=status_words +cases=tb/status/cases"]
timescale = "1ns/1ps"

# Scan capture with one clock gate's enable tied, on a copy of the routed netlist
[[fault]]
name = "capture_gate_enable_high"
build = "python3 flow/checks/spoil.py clock-gate-pin build/cpr_partition/final/cpr_partition.v build/cpr_partition/final/cpr_partition.v --pin ENA --value 1"
command = "make check-scan-capture-cpr_partition"
says = "1 not with enable 0"
needs = ["build/cpr_partition/final/cpr_partition.v"]

[[fault]]
name = "capture_gate_enable_low"
build = "python3 flow/checks/spoil.py clock-gate-pin build/cpr_partition/final/cpr_partition.v build/cpr_partition/final/cpr_partition.v --pin ENA --value 0"
command = "make check-scan-capture-cpr_partition"
says = "1 not with enable 1"
needs = ["build/cpr_partition/final/cpr_partition.v"]
