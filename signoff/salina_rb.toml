# Salina-RB sign-off configuration
include = ["signoff/salina_rb.limits.toml", "signoff/salina_rb.common.toml"]
design = "design.json"
patience = 4

# The flow's build folder; a run on another folder of the same flow gives -D flow_build=FOLDER
[vars]
flow_build = "build/flow"

[files]
synth = "$flow_build/synth.v"
odb = "$flow_build/final.odb"
gds = "$flow_build/final.gds"
