# Final database and its netlists
source flow/common.tcl

read_stage fill
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_rules

# Rename any net that carries a port's name without being on that port. Scan stitching moved each scan output
# port to its chain's end and left the constant that drove it on a net of the old name, which a netlist writer
# would join to the port again.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename "[$bterm getName]_internal"
        puts "\[flow\] renamed net [$bterm getName], which is not on its port"
    }
}

# Give each port's net the port's name. The netlist writer joins an output port to a net of another name by an
# assign, but leaves an input port unconnected, as it did with the scan inputs that stitching buffered.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getName] ne [$bterm getName] && [llength [$net getBTerms]] == 1} {
        puts "\[flow\] renamed net [$net getName] to its port's name [$bterm getName]"
        $net rename [$bterm getName]
    }
}

# Rename any net that carries an instance's name, as the clock trunk's nets do. A SPEF reader takes NAME:INDEX as
# an instance pin first, and drops the coupling capacitance of such a net.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "\[flow\] renamed $renamed nets that carried an instance's name"

# Write the database, DEF and netlists
write_stage final
write_def [file join $build final.def]
write_verilog [file join $build final.v]
write_verilog -include_pwr_gnd [file join $build final_pg.v]

# Extract the routed wires for the reports and the hand-off, and time each corner on its own parasitics
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $build final.spef]
write_corner_spefs [file join $build final.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build final_$corner.spef]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_latency -digits 3
