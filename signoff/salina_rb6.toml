# Salina-RB six-layer sign-off configuration
include = "signoff/salina_rb6.limits.toml"
design = "design.json"
patience = 4

# clk and aclk come from one source, aclk divided by two outside the block
related_clocks = [["clk", "aclk"]]

# The flow's build folder; a run on another folder of the same flow gives -D flow_build=FOLDER
[vars]
flow_build = "build/flow"

[files]
synth = "$flow_build/synth.v"
odb = "$flow_build/final.odb"
gds = "$flow_build/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/salina_rb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/salina_rb.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so the tester drives every reset directly"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops before the power grid and the chains are stitched after placement"

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from aclk to clk flops holds the last aclk bit for half a cycle"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is 32 bits wide and word aligned, so the byte address bits select nothing"

[[allow]]
what = "unread_input"
names = ["she_in_data[12]", "she_in_data[13]", "shw_in_data[12]", "shw_in_data[13]"]
reason = "the two low eta bits of a shared cluster are not used: the cot-theta table is read at eta >> 2 and the windows come from it"

[[allow]]
what = "unread_input"
names = ["she_in_data[34]", "she_in_data[35]", "she_in_data[36]", "she_in_data[37]", "she_in_data[38]", "she_in_data[39]", "shw_in_data[34]", "shw_in_data[35]", "shw_in_data[36]", "shw_in_data[37]", "shw_in_data[38]", "shw_in_data[39]"]
reason = "the quality cut is made by the sending instance, so the receiver does not read a shared cluster's quality"

# The workload with one readout silent and its layer disabled, from the bench's run +test=answers
[[goal]]
figure = "bench_silent_throughput_pct"
min = 100

[[goal]]
figure = "bench_silent_share_latency_cycles"
max = 4

[[goal]]
figure = "bench_silent_request_latency_cycles"
max = 30
