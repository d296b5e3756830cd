# Pair timing session of one corner

set run $::env(PAIR_RUN)
set corner $::env(PAIR_CORNER)
set out_file $::env(PAIR_OUT)

# Write the top level's nets as a SPEF of zero length
proc write_top_spef {file} {
    set out [open $file w]
    puts $out "*SPEF \"ieee 1481-1999\"\n*DESIGN \"salina_rb6_pair\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"pair_check\""
    puts $out "*VERSION \"1.0\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :"
    puts $out "*BUS_DELIMITER \[\]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
    puts $out "*PORTS"
    foreach port [get_ports *] {
        puts $out "[get_full_name $port] [expr {[get_property $port direction] eq "input" ? "I" : "O"}]"
    }
    set count 0
    foreach net [get_nets *] {
        set nodes {}
        set connections {}
        foreach port [get_ports -quiet -of_objects $net] {
            set name [get_full_name $port]
            lappend nodes $name
            lappend connections "*P $name [expr {[get_property $port direction] eq "input" ? "I" : "O"}]"
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            set name [regsub {/([^/]+)$} [get_full_name $pin] {:\1}]
            lappend nodes $name
            lappend connections "*I $name [expr {[get_property $pin direction] eq "input" ? "I" : "O"}]"
        }
        if {[llength $nodes] < 2} {
            continue
        }
        puts $out "\n*D_NET [get_full_name $net] 0\n*CONN\n[join $connections "\n"]\n*RES"
        set index 0
        foreach node [lrange $nodes 1 end] {
            puts $out "[incr index] [lindex $nodes 0] $node 0.000001"
        }
        puts $out "*END"
        incr count
    }
    close $out
    puts "\[pair\] $file: $count top-level nets at zero length"
}

# Read the pair from the Liberty views, or flat from the block's netlist and its parasitics
if {$run eq "views"} {
    read_liberty -max $::env(PAIR_LIBERTY)
    read_liberty -min $::env(PAIR_LIBERTY_EARLY)
    read_verilog $::env(PAIR_NETLIST)
    link_design salina_rb6_pair
} else {
    foreach lib $::env(PAIR_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(PAIR_BLOCK)
    read_verilog $::env(PAIR_NETLIST)
    link_design salina_rb6_pair

    # Read the pair's own nets first, at zero length, so that OpenSTA joins each net's parts across the instance
    # pins. Without them a net that enters an instance from the top keeps none of its wire inside the instance,
    # such as the clock port's net to the first buffer of the tree.
    set top_spef [file rootname $out_file].top.spef
    write_top_spef $top_spef
    read_spef $top_spef
    foreach instance {u_west u_east} {
        read_spef -path $instance $::env(PAIR_SPEF)
    }
    report_parasitic_annotation
}
read_sdc $::env(PAIR_SDC)

# Propagate the clocks from the top ports. The views' arcs already hold the clocking inside the block, as it was
# when they were written, and an ideal clock would take their clock tree delay off them. The flat run follows
# the views.
if {$run eq "views" || $::env(PAIR_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
    puts "\[pair\] $corner $run: clocks propagated, the block's own tree $::env(PAIR_CLOCKS) in the views"
} else {
    puts "\[pair\] $corner $run: clocks ideal, as in the views"
}

# Derate as the chip would: the macros' cell arcs in the views run, and every cell and net in the flat run.
# The views' setup and hold constraints are check arcs, which a cell delay derate does not touch.
lassign $::env(PAIR_DERATES) early_cell late_cell early_net late_net
if {$run eq "views"} {
    set_timing_derate -early -cell_delay $early_cell [get_cells {u_west u_east}]
    set_timing_derate -late -cell_delay $late_cell [get_cells {u_west u_east}]
} else {
    set_timing_derate -early -cell_delay $early_cell
    set_timing_derate -late -cell_delay $late_cell
    set_timing_derate -early -net_delay $early_net
    set_timing_derate -late -net_delay $late_net
}
puts "\[pair\] $corner $run: derates cell $early_cell $late_cell, net $early_net $late_net"

# Find the boundary pins: each input of one instance on a net that the other instance drives
set boundary {}
foreach {receiver driver} {u_east u_west u_west u_east} {
    foreach pin [get_pins $receiver/*] {
        set net [get_nets -quiet -of_objects $pin]
        if {[get_property $pin direction] ne "input" || [llength $net] == 0} {
            continue
        }
        foreach other [get_pins -of_objects $net] {
            if {[string match "$driver/*" [get_full_name $other]] && [get_property $other direction] eq "output"} {
                lappend boundary [list $pin $driver]
            }
        }
    }
}
puts "\[pair\] $corner $run: [llength $boundary] boundary pins"

# Time the worst setup and hold path into each boundary pin. In the views run the pin is the endpoint, and in
# the flat run the path passes it on its way to a register inside the instance.
set out [open $out_file w]
set found 0
set unused {}
foreach entry $boundary {
    lassign $entry pin driver
    set name [get_full_name $pin]
    foreach {side check} {max setup min hold} {
        if {$run eq "views"} {
            set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $ends] == 0} {
            if {$check eq "setup"} {
                lappend unused $name
            }
            continue
        }
        set end [lindex $ends 0]
        set path [$end path]
        set start [get_full_name [[$path start_path] pin]]
        set endpoint [get_full_name [$end pin]]
        set launched [string match "$driver/*" $start]
        puts $out [format "%s\t%s\t%.4f\t%s\t%s\t%d" $check $name [expr {[$end slack] * 1e9}] $start $endpoint $launched]
        incr found
    }
}
close $out
puts "\[pair\] $corner $run: $found paths in $out_file"
puts "\[pair\] $corner $run: [llength $unused] boundary pins reach no register: [lsort -dictionary $unused]"

# Show the worst paths of each check
foreach side {max min} {
    report_checks -through [lmap entry $boundary {lindex $entry 0}] -path_delay $side -format full_clock_expanded \
        -fields {slew capacitance} -digits 3
}
