# Salina-RB release 1.2 ECO sign-off configuration
include = ["signoff/salina_rb.limits.toml", "signoff/salina_rb.common.toml"]
name = "salina_rb-eco"
design = "build/eco/design.json"
patience = 4

# The ECO's build folder, and release 1.1's final database that it starts from
[vars]
eco_build = "build/eco/flow"
release_build = "build/flow"

[files]
synth = "$eco_build/synth.v"
odb = "$eco_build/final.odb"
gds = "$eco_build/final.gds"

[frozen]
start = "$release_build/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_axi.cfg_layer_disable*", "u_collector.*disable*", "u_scoreboard.*disable*", "u_collector.bank_settling_reg",
          "u_collector.direct_load_reg", "u_collector.request_final_reg", "u_scoreboard.request_seen_final_reg"]
reason = "the patch's 24 new flops join leaves of their own clock and gate branches as added sinks; no tree cell is added, moved or removed"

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

# The ECO's size in the layout, derived in the specification's section Release 1.2 ECO
[[goal]]
figure = "cells_added"
max = 4000

[[goal]]
figure = "cells_removed"
max = 3100

[[goal]]
figure = "cells_resized"
max = 1700

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7000
