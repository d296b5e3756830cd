# Filler cells
source flow/common.tcl

read_stage eco

# Fill the rows. The kit's decap cells break Metal1 rules beside routed wires, so only fill cells are used.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_stage fill
