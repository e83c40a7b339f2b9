# Sign-off of the Baikonur-CPR top level, with its four partitions as hardened blocks
include = "signoff/cpr_top.limits.toml"
design = "designs/cpr_top.json"

[vars]
partition = "build/cpr_partition"

[files]
synth = "build/cpr_top/synth/cpr_top.v"
def = "build/cpr_top/final/cpr_top.def"
gds = "build/cpr_top/final/cpr_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cpr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top.sdc"]

# Ports that the specification leaves to us: clocks, resets and scan in every mode, and the
# stream and bus ports in scan shift, where they keep their functional budgets.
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
modes = ["func"]
reason = "asynchronous port, asserted and released through a two-flop synchronizer on dsp_clk"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
modes = ["func"]
reason = "asynchronous port, asserted and released through a two-flop synchronizer on fabric_clk"

[[crossing]]
scheme = "other"
from = ["dsp_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are chain cells and the reset is only their functional data"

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
from = ["u_control.u_config_crossing.snapshot*", "u_control.u_status_crossing.request_theta*", "u_control.u_pilot_access_crossing.request_write*", "u_control.u_pilot_access_crossing.request_address*", "u_control.u_pilot_access_crossing.request_wdata*"]
reason = "held from before the request toggle moves until the acknowledge returns, taken on dsp_clk once the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_crossing.ack_epoch*", "u_control.u_status_crossing.return_data*", "u_control.u_pilot_access_crossing.return_data*"]
reason = "held from before the acknowledge toggle moves until the next request, taken on fabric_clk once the toggle is synchronized"
