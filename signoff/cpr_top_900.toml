# Sign-off of the 900 MHz grade of the Baikonur-CPR top level, with its four partitions as hardened blocks
include = "signoff/cpr_top_900.limits.toml"
design = "designs/cpr_top_900.json"

[vars]
partition = "build/grade_900/cpr_partition"

[files]
synth = "build/grade_900/cpr_top/synth/cpr_top.v"
def = "build/grade_900/cpr_top/final/cpr_top.def"
gds = "build/grade_900/cpr_top/final/cpr_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cpr_top.sdc"]
vars = { CPR_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top.sdc"]
vars = { CPR_GRADE = "900" }

# Ports that the specification leaves to us: clocks, resets and scan in every mode, and the
# stream and bus ports in scan shift, where they keep their functional budgets.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Supply bumps 50 um apart on each rail, each a 16 um pad fed along the M9 straps under it
# (written by make power-sources, flow/bump_points.py, from the final DEF)
[power]
sources.VDD = [["M9", 27.880, 17.000], ["M9", 27.880, 21.000], ["M9", 27.880, 25.000], ["M9", 27.880, 29.000], ["M9", 27.880, 33.000], ["M9", 17.080, 17.000], ["M9", 17.080, 21.000], ["M9", 17.080, 25.000], ["M9", 17.080, 29.000], ["M9", 17.080, 33.000], ["M9", 81.880, 17.000], ["M9", 81.880, 21.000], ["M9", 81.880, 25.000], ["M9", 81.880, 29.000], ["M9", 81.880, 33.000], ["M9", 71.080, 17.000], ["M9", 71.080, 21.000], ["M9", 71.080, 25.000], ["M9", 71.080, 29.000], ["M9", 71.080, 33.000], ["M9", 125.080, 17.000], ["M9", 125.080, 21.000], ["M9", 125.080, 25.000], ["M9", 125.080, 29.000], ["M9", 125.080, 33.000], ["M9", 179.080, 17.000], ["M9", 179.080, 21.000], ["M9", 179.080, 25.000], ["M9", 179.080, 29.000], ["M9", 179.080, 33.000], ["M9", 168.280, 17.000], ["M9", 168.280, 21.000], ["M9", 168.280, 25.000], ["M9", 168.280, 29.000], ["M9", 168.280, 33.000], ["M9", 233.080, 17.000], ["M9", 233.080, 21.000], ["M9", 233.080, 25.000], ["M9", 233.080, 29.000], ["M9", 233.080, 33.000], ["M9", 222.280, 17.000], ["M9", 222.280, 21.000], ["M9", 222.280, 25.000], ["M9", 222.280, 29.000], ["M9", 222.280, 33.000], ["M9", 276.280, 17.000], ["M9", 276.280, 21.000], ["M9", 276.280, 25.000], ["M9", 276.280, 29.000], ["M9", 276.280, 33.000], ["M9", 27.880, 67.000], ["M9", 27.880, 71.000], ["M9", 27.880, 75.000], ["M9", 27.880, 79.000], ["M9", 27.880, 83.000], ["M9", 17.080, 67.000], ["M9", 17.080, 71.000], ["M9", 17.080, 75.000], ["M9", 17.080, 79.000], ["M9", 17.080, 83.000], ["M9", 81.880, 67.000], ["M9", 81.880, 71.000], ["M9", 81.880, 75.000], ["M9", 81.880, 79.000], ["M9", 81.880, 83.000], ["M9", 71.080, 67.000], ["M9", 71.080, 71.000], ["M9", 71.080, 75.000], ["M9", 71.080, 79.000], ["M9", 71.080, 83.000], ["M9", 125.080, 67.000], ["M9", 125.080, 71.000], ["M9", 125.080, 75.000], ["M9", 125.080, 79.000], ["M9", 125.080, 83.000], ["M9", 179.080, 67.000], ["M9", 179.080, 71.000], ["M9", 179.080, 75.000], ["M9", 179.080, 79.000], ["M9", 179.080, 83.000], ["M9", 168.280, 67.000], ["M9", 168.280, 71.000], ["M9", 168.280, 75.000], ["M9", 168.280, 79.000], ["M9", 168.280, 83.000], ["M9", 233.080, 67.000], ["M9", 233.080, 71.000], ["M9", 233.080, 75.000], ["M9", 233.080, 79.000], ["M9", 233.080, 83.000], ["M9", 222.280, 67.000], ["M9", 222.280, 71.000], ["M9", 222.280, 75.000], ["M9", 222.280, 79.000], ["M9", 222.280, 83.000], ["M9", 276.280, 67.000], ["M9", 276.280, 71.000], ["M9", 276.280, 75.000], ["M9", 276.280, 79.000], ["M9", 276.280, 83.000], ["M9", 27.880, 117.000], ["M9", 27.880, 121.000], ["M9", 27.880, 125.000], ["M9", 27.880, 129.000], ["M9", 27.880, 133.000], ["M9", 17.080, 117.000], ["M9", 17.080, 121.000], ["M9", 17.080, 125.000], ["M9", 17.080, 129.000], ["M9", 17.080, 133.000], ["M9", 81.880, 117.000], ["M9", 81.880, 121.000], ["M9", 81.880, 125.000], ["M9", 81.880, 129.000], ["M9", 81.880, 133.000], ["M9", 71.080, 117.000], ["M9", 71.080, 121.000], ["M9", 71.080, 125.000], ["M9", 71.080, 129.000], ["M9", 71.080, 133.000], ["M9", 125.080, 117.000], ["M9", 125.080, 121.000], ["M9", 125.080, 125.000], ["M9", 125.080, 129.000], ["M9", 125.080, 133.000], ["M9", 27.880, 167.000], ["M9", 27.880, 171.000], ["M9", 27.880, 175.000], ["M9", 27.880, 179.000], ["M9", 27.880, 183.000], ["M9", 17.080, 167.000], ["M9", 17.080, 171.000], ["M9", 17.080, 175.000], ["M9", 17.080, 179.000], ["M9", 17.080, 183.000], ["M9", 81.880, 167.000], ["M9", 81.880, 171.000], ["M9", 81.880, 175.000], ["M9", 81.880, 179.000], ["M9", 81.880, 183.000], ["M9", 71.080, 167.000], ["M9", 71.080, 171.000], ["M9", 71.080, 175.000], ["M9", 71.080, 179.000], ["M9", 71.080, 183.000], ["M9", 125.080, 167.000], ["M9", 125.080, 171.000], ["M9", 125.080, 175.000], ["M9", 125.080, 179.000], ["M9", 125.080, 183.000]]
sources.VSS = [["M9", 57.080, 42.000], ["M9", 57.080, 46.000], ["M9", 57.080, 50.000], ["M9", 57.080, 54.000], ["M9", 57.080, 58.000], ["M9", 46.280, 42.000], ["M9", 46.280, 46.000], ["M9", 46.280, 50.000], ["M9", 46.280, 54.000], ["M9", 46.280, 58.000], ["M9", 100.280, 42.000], ["M9", 100.280, 46.000], ["M9", 100.280, 50.000], ["M9", 100.280, 54.000], ["M9", 100.280, 58.000], ["M9", 154.280, 42.000], ["M9", 154.280, 46.000], ["M9", 154.280, 50.000], ["M9", 154.280, 54.000], ["M9", 154.280, 58.000], ["M9", 143.480, 42.000], ["M9", 143.480, 46.000], ["M9", 143.480, 50.000], ["M9", 143.480, 54.000], ["M9", 143.480, 58.000], ["M9", 208.280, 42.000], ["M9", 208.280, 46.000], ["M9", 208.280, 50.000], ["M9", 208.280, 54.000], ["M9", 208.280, 58.000], ["M9", 197.480, 42.000], ["M9", 197.480, 46.000], ["M9", 197.480, 50.000], ["M9", 197.480, 54.000], ["M9", 197.480, 58.000], ["M9", 251.480, 42.000], ["M9", 251.480, 46.000], ["M9", 251.480, 50.000], ["M9", 251.480, 54.000], ["M9", 251.480, 58.000], ["M9", 305.480, 42.000], ["M9", 305.480, 46.000], ["M9", 305.480, 50.000], ["M9", 305.480, 54.000], ["M9", 305.480, 58.000], ["M9", 294.680, 42.000], ["M9", 294.680, 46.000], ["M9", 294.680, 50.000], ["M9", 294.680, 54.000], ["M9", 294.680, 58.000], ["M9", 57.080, 92.000], ["M9", 57.080, 96.000], ["M9", 57.080, 100.000], ["M9", 57.080, 104.000], ["M9", 57.080, 108.000], ["M9", 46.280, 92.000], ["M9", 46.280, 96.000], ["M9", 46.280, 100.000], ["M9", 46.280, 104.000], ["M9", 46.280, 108.000], ["M9", 100.280, 92.000], ["M9", 100.280, 96.000], ["M9", 100.280, 100.000], ["M9", 100.280, 104.000], ["M9", 100.280, 108.000], ["M9", 154.280, 92.000], ["M9", 154.280, 96.000], ["M9", 154.280, 100.000], ["M9", 154.280, 104.000], ["M9", 154.280, 108.000], ["M9", 143.480, 92.000], ["M9", 143.480, 96.000], ["M9", 143.480, 100.000], ["M9", 143.480, 104.000], ["M9", 143.480, 108.000], ["M9", 208.280, 92.000], ["M9", 208.280, 96.000], ["M9", 208.280, 100.000], ["M9", 208.280, 104.000], ["M9", 208.280, 108.000], ["M9", 197.480, 92.000], ["M9", 197.480, 96.000], ["M9", 197.480, 100.000], ["M9", 197.480, 104.000], ["M9", 197.480, 108.000], ["M9", 251.480, 92.000], ["M9", 251.480, 96.000], ["M9", 251.480, 100.000], ["M9", 251.480, 104.000], ["M9", 251.480, 108.000], ["M9", 305.480, 92.000], ["M9", 305.480, 96.000], ["M9", 305.480, 100.000], ["M9", 305.480, 104.000], ["M9", 305.480, 108.000], ["M9", 294.680, 92.000], ["M9", 294.680, 96.000], ["M9", 294.680, 100.000], ["M9", 294.680, 104.000], ["M9", 294.680, 108.000], ["M9", 57.080, 142.000], ["M9", 57.080, 146.000], ["M9", 57.080, 150.000], ["M9", 57.080, 154.000], ["M9", 57.080, 158.000], ["M9", 46.280, 142.000], ["M9", 46.280, 146.000], ["M9", 46.280, 150.000], ["M9", 46.280, 154.000], ["M9", 46.280, 158.000], ["M9", 100.280, 142.000], ["M9", 100.280, 146.000], ["M9", 100.280, 150.000], ["M9", 100.280, 154.000], ["M9", 100.280, 158.000], ["M9", 154.280, 142.000], ["M9", 154.280, 146.000], ["M9", 154.280, 150.000], ["M9", 154.280, 154.000], ["M9", 154.280, 158.000], ["M9", 143.480, 142.000], ["M9", 143.480, 146.000], ["M9", 143.480, 150.000], ["M9", 143.480, 154.000], ["M9", 143.480, 158.000], ["M9", 57.080, 192.000], ["M9", 57.080, 196.000], ["M9", 57.080, 200.000], ["M9", 57.080, 204.000], ["M9", 57.080, 208.000], ["M9", 46.280, 192.000], ["M9", 46.280, 196.000], ["M9", 46.280, 200.000], ["M9", 46.280, 204.000], ["M9", 46.280, 208.000], ["M9", 100.280, 192.000], ["M9", 100.280, 196.000], ["M9", 100.280, 200.000], ["M9", 100.280, 204.000], ["M9", 100.280, 208.000], ["M9", 154.280, 192.000], ["M9", 154.280, 196.000], ["M9", 154.280, 200.000], ["M9", 154.280, 204.000], ["M9", 154.280, 208.000], ["M9", 143.480, 192.000], ["M9", 143.480, 196.000], ["M9", 143.480, 200.000], ["M9", 143.480, 204.000], ["M9", 143.480, 208.000]]

# AHB-Lite bus bits that a slave of single transfers does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells SEQ from NONSEQ and BUSY from IDLE; the slave treats each pair alike, so only HTRANS[1] is read"

# Memories, with our own models of the kit's pins
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# Inside the partitions
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# Partition views from its own run
[[macro]]
name = "cpr_partition"
lef = "$partition/abstract/cpr_partition.lef"
gds = "$partition/final/cpr_partition.gds"
lib = { slow = "$partition/abstract/cpr_partition_ss.lib", typical = "$partition/abstract/cpr_partition_tt.lib", fast = "$partition/abstract/cpr_partition_ff.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n"]
reason = "asynchronous port, asserted and released through a two-flop synchronizer on dsp_clk"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
reason = "asynchronous port, asserted and released through a two-flop synchronizer on fabric_clk"

# Reset flags seen by the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_dsp_reset.u_reset_sync.second_stage*"]
reason = "dsp reset flag, a level that changes once per reset, into a cpr_sync on fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_fabric_reset.u_reset_sync.second_stage*"]
reason = "fabric reset flag, a level that changes once per reset, into a cpr_sync on dsp_clk"

# Handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_crossing.request_toggle*", "u_control.u_status_crossing.request_toggle*", "u_control.u_pilot_access_crossing.request_toggle*"]
reason = "request toggles, one change per transfer, into cpr_sync on dsp_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_crossing.ack_toggle*", "u_control.u_status_crossing.ack_toggle*", "u_control.u_pilot_access_crossing.ack_toggle*"]
reason = "acknowledge toggles, one change per transfer, into cpr_sync on fabric_clk"

# Handshake data
[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_crossing.snapshot*", "u_control.u_status_crossing.request_theta*", "u_control.u_status_crossing.request_clear*", "u_control.u_pilot_access_crossing.request_write*", "u_control.u_pilot_access_crossing.request_address*", "u_control.u_pilot_access_crossing.request_wdata*"]
reason = "held from before the request toggle moves until the acknowledge returns, taken on dsp_clk once the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_crossing.ack_epoch*", "u_control.u_status_crossing.return_data*", "u_control.u_pilot_access_crossing.return_data*"]
reason = "held from before the acknowledge toggle moves until the next request, taken on fabric_clk once the toggle is synchronized"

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
# back one at a time
[[extra_bench]]
top = "cpr_power_tb"
files = ["tb/cpr_ahb_monitor.sv", "build/bench/tb/cpr_top_tb.sv", "tb/power/cpr_power_checks.sv", "tb/power/cpr_power_tb.sv"]
plusargs = ["+test=marker_drain +cases=tb/power/cases", "+test=reset_dsp +cases=build/bench/cases", "+test=config_change +cases=build/bench/cases", "+test=ahb_protocol"]
timescale = "1ns/1ps"

# The estimate line's window gate against the model's open and shut edges, and W = 8 and 16
# on every subcarrier with steps between all three windows
[[extra_bench]]
top = "cpr_window_tb"
files = ["tb/cpr_ahb_monitor.sv", "build/bench/tb/cpr_top_tb.sv", "tb/window/cpr_window_tb.sv"]
plusargs = ["+test=window_steps +cases=tb/window/cases"]
timescale = "1ns/1ps"

# STATUS after a lone word on sc1 to sc3, at a pilot and off the pilot grid, against the values
# of the specification and the model, each cleared by a write of 1
[[extra_bench]]
top = "cpr_status_tb"
files = ["tb/cpr_ahb_monitor.sv", "build/bench/tb/cpr_top_tb.sv", "tb/status/cpr_status_tb.sv"]
plusargs = ["+test=status_words +cases=tb/status/cases"]
timescale = "1ns/1ps"

# A frame resumed after a disabled one, whose message for interval 0 comes in while the disabled
# frame's last words pass the coarse derotator, commits captured 0 and 3 cycles after a frame
# marker, and W_o changes in frames without sc3, whose last report names an older epoch, against
# the model and the gate edges of each case
[[extra_bench]]
top = "cpr_repair_tb"
files = ["tb/cpr_ahb_monitor.sv", "build/bench/tb/cpr_top_tb.sv", "tb/repair/cpr_repair_tb.sv"]
plusargs = ["+test=disabled_resume +cases=tb/repair/cases", "+test=late_commit +cases=tb/repair/cases", "+test=sc3_off +cases=tb/repair/cases"]
timescale = "1ns/1ps"

# A COMMIT in every fabric cycle from four before to nine after the end of a dsp reset, at both
# release phases, against the resend of the committed copy
[[extra_bench]]
top = "cpr_commit_tb"
files = ["tb/cpr_ahb_monitor.sv", "tb/commit/cpr_commit_tb.sv"]
plusargs = ["+test=commit_sweep", "+test=commit_sweep +fabric_period_ns=2.513"]
timescale = "1ns/1ps"

# Scan capture with one clock gate's enable tied, on a copy of the routed netlist
[[fault]]
name = "capture_gate_enable_high"
build = "python3 flow/checks/spoil.py clock-gate-pin build/grade_900/cpr_top/final/cpr_top.v build/grade_900/cpr_top/final/cpr_top.v --pin ENA --value 1"
command = "make GRADE=900 check-scan-capture-cpr_top"
says = "1 not with enable 0"
needs = ["build/grade_900/cpr_partition/final/cpr_partition.v", "build/grade_900/cpr_top/final/cpr_top.v"]

[[fault]]
name = "capture_gate_enable_low"
build = "python3 flow/checks/spoil.py clock-gate-pin build/grade_900/cpr_top/final/cpr_top.v build/grade_900/cpr_top/final/cpr_top.v --pin ENA --value 0"
command = "make GRADE=900 check-scan-capture-cpr_top"
says = "1 not with enable 1"
needs = ["build/grade_900/cpr_partition/final/cpr_partition.v", "build/grade_900/cpr_top/final/cpr_top.v"]

# Set wins in the status crossing: a clear that wins over an event of its capture cycle,
# and one marker error event lost from the word that a capture returns
[[fault]]
patch = "tests/faults/status_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_marker_term_stuck.patch"
fails = "bench"

# STATUS bit 10 in the status crossing and the estimator: a clear that wins over a fall in its
# capture cycle, the bit stuck at 0 in the word a capture returns, and the event taken on a rise
# of phase valid instead of a fall
[[fault]]
patch = "tests/faults/phase_lost_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/phase_lost_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/phase_lost_on_rise.patch"
fails = "bench"

# The message register dropped by a disabled frame, a configuration taken only from the latest
# snapshot's epoch, and a COMMIT that takes the place of the resend after a dsp reset. The repair
# and COMMIT benches show them; they are extra benches, which the bench check does not run, so
# each fault runs its bench in the simulator.
[[fault]]
name = "message_cleared_by_disabled_frame"
patch = "tests/faults/message_cleared_by_disabled_frame.patch"
command = "make GRADE=900 bench-repair"
says = "MISMATCH"

[[fault]]
name = "estimator_latest_epoch_only"
patch = "tests/faults/estimator_latest_epoch_only.patch"
command = "make GRADE=900 bench-repair"
says = "MISMATCH"

[[fault]]
name = "commit_over_resend"
patch = "tests/faults/commit_over_resend.patch"
command = "make GRADE=900 bench-commit"
says = ": MISS"
