# Salina-RB six-layer build (salina_rb6), the specification's targets for sign-off of the flat macro.

kind = "block"
kit = "ihp-sg13g2"

# The requirements estimate about 32,000 cells for six layers and eight SRAMs; this is twice that estimate.
cells = 64000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: clk 140 MHz and aclk 70 MHz in functional mode, one 50 MHz tester clock in scan shift.
[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# Port budgets in functional mode, by interface.
[[timing.port]]
name = ["shw_*", "she_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
load_ff = 10

[[timing.port]]
name = ["clu_*", "ret_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["req_*", "ans_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

# Every other port and mode, scan shift included.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 25

# Figures printed by the testbench's sustained workload run.
[[goal]]
figure = "bench_throughput_pct"
min = 100

[[goal]]
figure = "bench_share_latency_cycles"
max = 4

[[goal]]
figure = "bench_request_latency_cycles"
max = 30

# Outline 1.5 times as tall as wide; its area joins at RTL freeze, from 53% utilization.
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.499
max = 1.501

# Workload power at the typical corner: the board's cooling budget is fixed, so an instance keeps release 1.1's bound.
[[goal]]
figure = "power_mw"
max = 156.0
