# Parasitic extraction of a routed database
source flow/common.tcl

read_kit
read_db $::env(EXTRACT_DB)

# Extract in a session of its own, since extraction drops the router's patches from the database in memory
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)

# Write each corner's copy
write_corner_spefs $::env(EXTRACT_SPEF)
