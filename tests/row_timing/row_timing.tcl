# Row timing session of one corner

set corner $::env(ROW_CORNER)
set work $::env(ROW_WORK)
set count 4

proc fail {message} {
    puts "\[row\] $::corner: FAIL $message"
    exit 1
}

# Read a table with a header line
proc read_table {file} {
    set in [open $file]
    set header [split [gets $in] "\t"]
    set rows {}
    while {[gets $in line] >= 0} {
        set row {}
        foreach key $header value [split $line "\t"] {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $in
    return $rows
}

# Read the views, and the kit's cell library for the drivers that the budgets name
read_liberty -max $::env(ROW_LIBERTY)
read_liberty -min $::env(ROW_LIBERTY_EARLY)
read_liberty $::env(ROW_CELL_LIBERTY)
read_verilog $::env(ROW_NETLIST)
link_design salina_rb6_row
for {set index 0} {$index < $count} {incr index} {
    set cell [get_lib_cells -quiet -of_objects [get_cells u_sector_$index]]
    if {[llength $cell] != 1 || [get_name $cell] ne "salina_rb6"} {
        fail "u_sector_$index is not linked to the salina_rb6 view"
    }
}
puts "\[row\] $corner: [llength [get_cells *]] instances of salina_rb6 from $::env(ROW_LIBERTY) (-max) and $::env(ROW_LIBERTY_EARLY) (-min)"

# Write the link wires as a SPEF, one resistor between the two pins and half the capacitance at each end
set wires [read_table $::env(ROW_WIRES)]
set links [read_table $::env(ROW_LINKS)]
set spef [file join $work row_${corner}_links.spef]
set out [open $spef w]
puts $out "*SPEF \"ieee 1481-1999\"\n*DESIGN \"salina_rb6_row\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"row_timing\""
puts $out "*VERSION \"1.0\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :"
puts $out "*BUS_DELIMITER \[\]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
foreach wire $wires link $links {
    if {[dict get $wire net] ne [dict get $link net]} {
        fail "$::env(ROW_WIRES) and $::env(ROW_LINKS) list different nets"
    }
    set driver [dict get $link driver]:[dict get $link driver_pin]
    set receiver [dict get $link receiver]:[dict get $link receiver_pin]
    set capacitance [dict get $wire capacitance_pf]
    puts $out "\n*D_NET [dict get $wire net] $capacitance\n*CONN\n*I $driver O\n*I $receiver I"
    puts $out "*CAP\n1 $driver [expr {$capacitance / 2}]\n2 $receiver [expr {$capacitance / 2}]"
    puts $out "*RES\n1 $driver $receiver [dict get $wire resistance_kohm]\n*END"
}
close $out
read_spef $spef
puts "\[row\] $corner: [llength $wires] link wires read from $spef"

read_sdc $::env(ROW_SDC)
puts "\[row\] $corner: constraints $::env(ROW_SDC)"

# Collect the endpoints of each group: the receiving pins of each link, and the row's ports by edge.
# An input that no cell of the block uses has no arc in the views, and is left out of the count.
set used {}
foreach port [read_table $::env(ROW_PORTS)] {
    dict set used [dict get $port port] [dict get $port used]
}
set groups {}
set skipped {}
foreach link $links {
    set pin [dict get $link receiver]/[dict get $link receiver_pin]
    if {[dict get $link receiver_used]} {
        dict lappend groups "link [dict get $link link]" [list $pin [dict get $link driver]]
    } else {
        dict lappend skipped "link [dict get $link link]" $pin
    }
}
foreach port [get_ports sector_*] {
    set name [get_full_name $port]
    regexp {^sector_(\d+)_(.*)$} $name -> index bit
    if {[regexp {^sh[we]_} $bit]} {
        fail "$name is a row port, where the share ports are links or tied at the row's ends"
    } elseif {[regexp {^(req|ans)_} $bit]} {
        set group "north ports"
    } else {
        set group "south ports"
    }
    set pin [get_pins u_sector_$index/$bit]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        dict lappend skipped $group $name
    } elseif {[get_property $port direction] eq "output"} {
        dict lappend groups $group [list $name ""]
    } elseif {[dict get $used $bit]} {
        dict lappend groups $group [list u_sector_$index/$bit ""]
    } else {
        dict lappend skipped $group u_sector_$index/$bit
    }
}

# Check that the share inputs at the row's ends are held low and their outputs drive nothing
set edge_counts {}
foreach edge [read_table [file join [file dirname $::env(ROW_PORTS)] edges.tsv]] {
    set pin [get_pins [dict get $edge instance]/[dict get $edge pin]]
    if {$pin eq ""} {
        fail "[dict get $edge instance]/[dict get $edge pin] is not a pin of the row"
    }
    set connection [dict get $edge connection]
    if {$connection eq "tied" && [sta::pin_sim_logic_value $pin] ne "0"} {
        fail "[get_full_name $pin] is not held low at the row's end"
    }
    if {$connection eq "open" && [get_nets -quiet -of_objects $pin] ni {"" NULL}} {
        fail "[get_full_name $pin] is connected at the row's end"
    }
    dict incr edge_counts "[dict get $edge instance] $connection"
}
dict for {key number} $edge_counts {
    puts "\[row\] $corner: $key: $number share bits"
}

# Time the worst setup and hold path into every endpoint. A link pin counts as timed only on a path that the
# neighbour launches.
set out [open $::env(ROW_OUT) w]
puts $out "corner\tgroup\tcheck\tendpoint\tslack_ns\tstartpoint"
set failures {}
foreach group {"link 01" "link 12" "link 23" "south ports" "north ports"} {
    if {![dict exists $groups $group]} {
        fail "$group has no endpoint"
    }
    set untimed {}
    set worst {setup "" hold ""}
    set timed {setup 0 hold 0}
    foreach entry [dict get $groups $group] {
        lassign $entry pin driver
        foreach {side check} {max setup min hold} {
            set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            set end [lindex $ends 0]
            if {$end eq "" || [$end is_unconstrained]} {
                lappend untimed "$pin ($check)"
                continue
            }
            set start [get_full_name [[[$end path] start_path] pin]]
            if {$driver ne "" && ![string match "$driver/*" $start]} {
                lappend untimed "$pin ($check, from $start)"
                continue
            }
            set slack [expr {[$end slack] * 1e9}]
            puts $out [format "%s\t%s\t%s\t%s\t%.4f\t%s" $corner $group $check $pin $slack $start]
            dict incr timed $check
            if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
                dict set worst $check [list $slack $pin]
            }
        }
    }

    # Print the worst of each check and the count of timed endpoints against the port list
    set expected [llength [dict get $groups $group]]
    set left [expr {[dict exists $skipped $group] ? [llength [dict get $skipped $group]] : 0}]
    set figures {}
    foreach check {setup hold} {
        set entry [dict get $worst $check]
        if {$entry eq ""} {
            lappend figures "$check none"
            puts "SLACK\t$corner\t$group\t$check\tnone\t"
            continue
        }
        lassign $entry slack pin
        lappend figures [format "%s %+.3f ns at %s" $check $slack $pin]
        puts [format "SLACK\t%s\t%s\t%s\t%.6f\t%s" $corner $group $check $slack $pin]
        if {$slack < 0} {
            lappend failures [format "%s %s slack %+.3f ns at %s" $group $check $slack $pin]
        }
    }
    puts [format "\[row\] %s: %-11s %s; %d of %d endpoints timed for setup, %d for hold; %d of %d pins left out as\
        unused inputs or held constant" $corner $group [join $figures ", "] [dict get $timed setup] $expected \
        [dict get $timed hold] $left [expr {$expected + $left}]]
    if {[llength $untimed]} {
        lappend failures "$group: [llength $untimed] endpoints untimed or unconstrained: [lrange $untimed 0 19]"
    }
}
close $out

# Show the worst path of each check over the links
set link_pins {}
foreach group {"link 01" "link 12" "link 23"} {
    lappend link_pins {*}[lmap entry [dict get $groups $group] {lindex $entry 0}]
}
foreach side {max min} {
    report_checks -to $link_pins -path_delay $side -format full_clock_expanded -fields {slew capacitance} -digits 3
}
foreach failure $failures {
    puts "\[row\] $corner: FAIL $failure"
}
puts "\[row\] $corner: [expr {[llength $failures] ? "FAIL" : "done"}]"
exit [expr {[llength $failures] > 0}]
