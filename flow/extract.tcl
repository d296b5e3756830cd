# Parasitic extraction of a routed database
source flow/common.tcl

read_kit
read_db $::env(EXTRACT_DB)

# Extract in a session of its own, since extraction drops the router's patches from the database in memory
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)

# Write each corner's copy with its capacitance unit scaled. The kit's rules are nominal, and sign-off scales
# every capacitance, to ground and coupling alike, by one factor a corner and keeps the resistance.
set channel [open $::env(EXTRACT_SPEF)]
set text [read $channel]
close $channel
set unit "\n*C_UNIT 1 PF\n"
set at [string first $unit $text]
if {$at < 0} {
    utl::error FLW 22 "$::env(EXTRACT_SPEF) gives no capacitance unit of 1 PF"
}
foreach {corner scale} [list slow $::env(ECO_RC_SCALE_SLOW) fast $::env(ECO_RC_SCALE_FAST)] {
    set channel [open "[file rootname $::env(EXTRACT_SPEF)]_$corner.spef" w]
    puts -nonewline $channel [string replace $text $at [expr {$at + [string length $unit] - 1}] \
        "\n*C_UNIT $scale PF\n"]
    close $channel
    puts "\[flow\] wrote the $corner parasitics with capacitance x$scale"
}
