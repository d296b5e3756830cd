#!/usr/bin/env tclsh
# Two abutted instances of salina_rb6

if {[llength $argv] != 2} {
    puts stderr "usage: pair_top.tcl BLOCK_NETLIST PAIR_NETLIST"
    exit 2
}
lassign $argv block_file pair_file

# Read the port list of salina_rb6 from the block's netlist
set in [open $block_file]
set ports {}
set state before
while {[gets $in line] >= 0} {
    if {$state eq "before" && [regexp {^\s*module\s+salina_rb6\s*\(} $line]} {
        set state header
    }
    if {$state eq "header" && [string match "*);*" $line]} {
        set state ports
    } elseif {$state eq "ports"} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
            dict set ports $name [list $direction $range]
        } elseif {[string trim $line] ne ""} {
            break
        }
    }
}
close $in
if {[dict size $ports] == 0} {
    puts stderr "pair_top: no port of salina_rb6 found in $block_file"
    exit 1
}

# Join the west instance's east share ports to the east instance's west share ports. Eastward words go from
# she_out_* of u_west to shw_in_* of u_east, westward words from shw_out_* of u_east to she_in_* of u_west.
set joined {}
foreach {west_prefix east_prefix net_prefix} {she_out_ shw_in_ eastward_ she_in_ shw_out_ westward_} {
    foreach field {valid ready data} {
        set west_port $west_prefix$field
        set east_port $east_prefix$field
        if {![dict exists $ports $west_port] || ![dict exists $ports $east_port]} {
            puts stderr "pair_top: $west_port or $east_port is missing"
            exit 1
        }
        lassign [dict get $ports $west_port] west_direction west_range
        lassign [dict get $ports $east_port] east_direction east_range
        if {$west_direction eq $east_direction || $west_range ne $east_range} {
            puts stderr "pair_top: $west_port ($west_direction $west_range) cannot meet $east_port ($east_direction $east_range)"
            exit 1
        }
        dict set joined u_west $west_port $net_prefix$field
        dict set joined u_east $east_port $net_prefix$field
        lappend wires [list $west_range $net_prefix$field]
    }
}

# Give both instances one clk and one aclk, and every other port a top port of its own
set top_ports {clk aclk}
set declarations {" input clk;" " input aclk;"}
dict set connections u_west {}
dict set connections u_east {}
foreach instance {u_west u_east} {
    set side [string range $instance 2 end]
    dict for {name entry} $ports {
        lassign $entry direction range
        if {$name in {clk aclk}} {
            set net $name
        } elseif {[dict exists $joined $instance $name]} {
            set net [dict get $joined $instance $name]
        } else {
            set net ${side}_$name
            lappend top_ports $net
            lappend declarations [string map {"  " " "} " $direction $range $net;"]
        }
        dict lappend connections $instance "    .${name}($net)"
    }
}

# Write the pair
set out [open $pair_file w]
puts $out "// Salina-RB pair, written by tests/pair/pair_top.tcl from $block_file"
puts $out "module salina_rb6_pair (\n    [join $top_ports ",\n    "]);"
puts $out [join $declarations "\n"]
foreach wire $wires {
    lassign $wire range name
    puts $out [string map {"  " " "} " wire $range $name;"]
}
foreach instance {u_west u_east} {
    puts $out ""
    puts $out " salina_rb6 $instance ("
    puts $out "[join [dict get $connections $instance] ",\n"]);"
}
puts $out "endmodule"
close $out
puts "\[pair\] $pair_file: two instances of salina_rb6 with [dict size $ports] ports each, [llength $wires] joined share buses, [llength $top_ports] top ports"
