# Routed length by layer and extracted capacitance of a sample of nets

source flow/common.tcl
read_kit
read_db $::env(FIT_DB)
source $::env(RC_TCL)
read_spef -corner slow $::env(FIT_SPEF)

# Take every 40th routed signal net
set block [ord::get_db_block]
set names {}
set count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    incr count
    if {$count % 40 == 0} {
        lappend names [$net getName]
    }
}
puts "sampled [llength $names] of $count routed signal nets"

# Write the lengths, then the wire capacitance of each net
report_wire_length -net $names -detailed_route -verbose -file $::env(FIT_OUT).lengths
set out [open $::env(FIT_OUT).caps w]
set scene [sta::find_scene slow]
foreach name $names {
    set net [sta::find_net [string map {\\ {}} $name]]
    if {$net ne "NULL" && $net ne ""} {
        puts $out "$name [$net wire_capacitance $scene max]"
    }
}
close $out
