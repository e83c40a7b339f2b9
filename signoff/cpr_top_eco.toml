# Sign-off of release 1.5.1 of the top: STATUS bit 10 as a metal-only ECO on the release 1.5
# top, with the patched RTL and testbench and the same limits
include = "signoff/cpr_top.limits.toml"
name = "cpr_top_eco"
design = "build/eco/cpr_top_eco.json"

[vars]
partition = "build/cpr_partition"

# Layout part, added with the ECO's layout: [files], [frozen], [[mode]]s with the ECO's
# constraints file, [[timing.port]], [power] sources, the [[goal]]s of the ECO's figures, and
# the qualified [[crossing]] of the spare flop that carries bit 10 of the clear mask.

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

# The release's extra benches on the patched copy. The STATUS bench holds bits 10 and 8:0 of its
# reads, and the clock-gating bench reads the patched model's cases.
[[extra_bench]]
top = "cpr_power_tb"
files = ["build/eco/src/tb/cpr_ahb_monitor.sv", "build/eco/src/tb/cpr_top_tb.sv", "build/eco/src/tb/power/cpr_power_checks.sv", "build/eco/src/tb/power/cpr_power_tb.sv"]
plusargs = ["+test=marker_drain +cases=build/eco/src/tb/power/cases", "+test=reset_dsp +cases=build/eco/src/tests/cases", "+test=config_change +cases=build/eco/src/tests/cases", "+test=ahb_protocol"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "cpr_window_tb"
files = ["build/eco/src/tb/cpr_ahb_monitor.sv", "build/eco/src/tb/cpr_top_tb.sv", "build/eco/src/tb/window/cpr_window_tb.sv"]
plusargs = ["+test=window_steps +cases=build/eco/src/tb/window/cases"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "cpr_status_tb"
files = ["build/eco/src/tb/cpr_ahb_monitor.sv", "build/eco/src/tb/cpr_top_tb.sv", "build/eco/src/tb/status/cpr_status_tb.sv"]
plusargs = ["+test=status_words +cases=build/eco/src/tb/status/cases"]
timescale = "1ns/1ps"

# Bit 10 in the status crossing and the estimator: a clear that wins over a fall in its capture
# cycle, the bit stuck at 0 in the word a capture returns, and the event taken on a rise of phase
# valid instead of a fall
[[fault]]
patch = "tests/faults/eco_phase_lost_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_phase_lost_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_phase_lost_on_rise.patch"
fails = "bench"
