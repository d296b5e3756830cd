#!/usr/bin/env tclsh
# Four abutted instances of salina_rb6

if {[llength $argv] != 4} {
    puts stderr "usage: row_top.tcl BLOCK_NETLIST ROW_NETLIST LINK_TABLE PORT_TABLE"
    exit 2
}
lassign $argv block_file row_file link_file port_file
set count 4

# Read the port list of salina_rb6 and the nets that its cells connect
set in [open $block_file]
set ports {}
set order {}
set connected {}
set state before
while {[gets $in line] >= 0} {
    if {$state eq "before"} {
        if {[regexp {^\s*module\s+salina_rb6\s*\(} $line]} {
            set state header
        }
        continue
    }
    if {$state eq "header"} {
        if {[string match "*);*" $line]} {
            set state ports
        }
        continue
    }
    if {$state eq "ports"} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
            dict set ports $name [list $direction $range]
            lappend order $name
            continue
        }
        if {[string trim $line] eq ""} {
            continue
        }
        set state body
    }
    if {[regexp {^\s*endmodule} $line]} {
        set state after
        break
    }
    foreach {match net} [regexp -all -inline {\(\s*([^().,\s]+)\s*\)} $line] {
        dict set connected $net 1
    }
    if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $line -> target source]} {
        dict set connected $target 1
        dict set connected $source 1
    }
}
close $in
if {[dict size $ports] == 0} {
    puts stderr "row_top: no port of salina_rb6 found in $block_file"
    exit 1
}
if {$state ne "after"} {
    puts stderr "row_top: $block_file ends before endmodule of salina_rb6"
    exit 1
}

# List the bits of a port
proc bits {name range} {
    if {$range eq ""} {
        return [list $name]
    }
    regexp {\[(\d+):(\d+)\]} $range -> high low
    set result {}
    for {set index $low} {$index <= $high} {incr index} {
        lappend result "$name\[$index\]"
    }
    return $result
}

# Join each instance's east share ports to the next instance's west share ports. Eastward words go from she_out_*
# of the west instance to shw_in_* of the east one, westward words from shw_out_* of the east instance to she_in_*
# of the west one.
set joined {}
set wires {}
set links {}
for {set west 0} {$west < $count - 1} {incr west} {
    set east [expr {$west + 1}]
    set link $west$east
    foreach {west_prefix east_prefix way} {she_out_ shw_in_ east she_in_ shw_out_ west} {
        foreach field {valid ready data} {
            set west_port $west_prefix$field
            set east_port $east_prefix$field
            if {![dict exists $ports $west_port] || ![dict exists $ports $east_port]} {
                puts stderr "row_top: $west_port or $east_port is missing"
                exit 1
            }
            lassign [dict get $ports $west_port] west_direction west_range
            lassign [dict get $ports $east_port] east_direction east_range
            if {$west_direction eq $east_direction || $west_range ne $east_range || "inout" in [list $west_direction $east_direction]} {
                puts stderr "row_top: $west_port ($west_direction $west_range) cannot meet $east_port ($east_direction $east_range)"
                exit 1
            }
            set net link${link}_${way}_$field
            dict set joined $west $west_port $net
            dict set joined $east $east_port $net
            lappend wires [list $west_range $net]

            # Record each bit with its driver, its receiver and whether the receiver's cells use it
            foreach west_bit [bits $west_port $west_range] east_bit [bits $east_port $east_range] \
                net_bit [bits $net $west_range] {
                if {$west_direction eq "output"} {
                    set driver [list u_sector_$west $west_bit]
                    set receiver [list u_sector_$east $east_bit]
                } else {
                    set driver [list u_sector_$east $east_bit]
                    set receiver [list u_sector_$west $west_bit]
                }
                set used [dict exists $connected [lindex $receiver 1]]
                lappend links [list $link $net_bit {*}$driver {*}$receiver $used]
            }
        }
    }
}

# Tie the share inputs at the row's two ends low and leave their share outputs open. The end instances have no
# neighbour on that side, and the chip keeps that side disabled.
set edges {}
foreach {index prefix} [list 0 shw_ [expr {$count - 1}] she_] {
    foreach name $order {
        if {[string match $prefix* $name]} {
            lassign [dict get $ports $name] direction range
            foreach bit [bits $name $range] {
                lappend edges [list u_sector_$index $bit [expr {$direction eq "input" ? "tied" : "open"}]]
            }
            if {$direction eq "input"} {
                set width [expr {$range eq "" ? 1 : [llength [bits $name $range]]}]
                dict set joined $index $name "${width}'b0"
            } else {
                dict set joined $index $name ""
            }
        }
    }
}

# Give every instance the row's clk and aclk, and every other port a row port of its own
set top_ports {clk aclk}
set declarations {" input clk;" " input aclk;"}
for {set index 0} {$index < $count} {incr index} {
    foreach name $order {
        lassign [dict get $ports $name] direction range
        if {$name in {clk aclk}} {
            set net $name
        } elseif {[dict exists $joined $index $name]} {
            set net [dict get $joined $index $name]
        } else {
            set net sector_${index}_$name
            lappend top_ports $net
            lappend declarations [string map {"  " " "} " $direction $range $net;"]
        }
        dict lappend connections $index "    .${name}($net)"
    }
}

# Write the row
set out [open $row_file w]
puts $out "// Salina-RB row of $count, written by tests/row_timing/row_top.tcl from $block_file"
puts $out "module salina_rb6_row (\n    [join $top_ports ",\n    "]);"
puts $out [join $declarations "\n"]
foreach wire $wires {
    lassign $wire range name
    puts $out [string map {"  " " "} " wire $range $name;"]
}
for {set index 0} {$index < $count} {incr index} {
    puts $out ""
    puts $out " salina_rb6 u_sector_$index ("
    puts $out "[join [dict get $connections $index] ",\n"]);"
}
puts $out "endmodule"
close $out

# Write the link bits
set out [open $link_file w]
puts $out "link\tnet\tdriver\tdriver_pin\treceiver\treceiver_pin\treceiver_used"
foreach entry $links {
    puts $out [join $entry "\t"]
}
close $out
# Write the share bits at the row's ends
set out [open [file join [file dirname $port_file] edges.tsv] w]
puts $out "instance\tpin\tconnection"
foreach entry $edges {
    puts $out [join $entry "\t"]
}
close $out

# Write the block's port bits
set out [open $port_file w]
puts $out "port\tdirection\tused"
foreach name $order {
    lassign [dict get $ports $name] direction range
    foreach bit [bits $name $range] {
        puts $out "$bit\t$direction\t[dict exists $connected $bit]"
    }
}
close $out

set unused [llength [lsearch -all -index end $links 0]]
puts "\[row\] $row_file: $count instances of salina_rb6 with [dict size $ports] ports each,\
    [llength $wires] joined share buses, [llength $top_ports] row ports"
puts "\[row\] $link_file: [llength $links] link bits, $unused of them unused by the receiving instance's cells"
puts "\[row\] [llength [lsearch -all -index 2 $edges tied]] share input bits at the row's ends tied low,\
    [llength [lsearch -all -index 2 $edges open]] share output bits left open"
