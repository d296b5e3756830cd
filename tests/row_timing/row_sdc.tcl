#!/usr/bin/env tclsh
# Row constraints from the block's functional SDC

if {[llength $argv] != 6} {
    puts stderr "usage: row_sdc.tcl BLOCK_SDC PORT_TABLE LINK_TABLE LIBERTY CORNER ROW_SDC"
    exit 2
}
lassign $argv block_sdc port_file link_file liberty corner row_sdc
set count 4

proc fail {message} {
    puts "\[row\] FAIL $message"
    exit 1
}

# Read the block's port bits and the bits that the links join
set in [open $port_file]
gets $in
set directions {}
while {[gets $in line] >= 0} {
    lassign [split $line "\t"] bit direction
    dict set directions $bit $direction
}
close $in
set in [open $link_file]
gets $in
set joined {}
while {[gets $in line] >= 0} {
    lassign [split $line "\t"] link net driver driver_pin receiver receiver_pin
    dict set joined $driver $driver_pin 1
    dict set joined $receiver $receiver_pin 1
}
close $in
set edge_file [file join [file dirname $port_file] edges.tsv]
if {![file exists $edge_file]} {
    fail "$edge_file does not exist"
}
set in [open $edge_file]
gets $in
set edge_bits 0
while {[gets $in line] >= 0} {
    lassign [split $line "\t"] instance pin connection
    dict set joined $instance $pin 1
    incr edge_bits
}
close $in
if {$edge_bits == 0} {
    fail "$edge_file lists no share bit at the row's ends"
}

# Match an SDC port pattern against the port bits. A bus name alone stands for all of its bits.
proc expand {pattern} {
    global directions
    set glob [string map {[ \\[ ] \\]} $pattern]
    set found {}
    dict for {bit direction} $directions {
        if {[string match $glob $bit] || [string match "$glob\\\[*\\\]" $bit]} {
            lappend found $bit
        }
    }
    if {[llength $found] == 0} {
        fail "$::block_sdc: get_ports $pattern matches no port of salina_rb6"
    }
    return $found
}

# Read the block's views SDC in an interpreter of its own, in which each SDC command records what it sets. A
# command that is not listed here stops the run, so that no constraint of the block is left out unseen.
set reader [interp create -safe]
set clocks {}
set uncertainty {}
set case_values {}
set derates {}
set drivers {}
set loads {}
set budgets {}
set ignored {}

proc objects {kind list} {
    return [list $kind $list]
}
proc ports_of {object command} {
    lassign $object kind list
    if {$kind eq "all_inputs"} {
        set bits {}
        dict for {bit direction} $::directions {
            if {$direction eq "input"} {
                lappend bits $bit
            }
        }
        return $bits
    }
    if {$kind ne "ports"} {
        fail "$::block_sdc: $command names $kind, where ports were expected"
    }
    set bits {}
    foreach pattern $list {
        lappend bits {*}[expand $pattern]
    }
    return $bits
}
proc sdc_get_ports {args} {
    return [objects ports [concat {*}$args]]
}
proc sdc_get_clocks {args} {
    return [objects clocks [concat {*}$args]]
}
proc sdc_get_pins {args} {
    return [objects pins [concat {*}$args]]
}
proc sdc_set_propagated_clock {object} {
    if {[lindex $object 0] ne "clocks"} {
        fail "$::block_sdc: cannot read set_propagated_clock $object"
    }
    lappend ::ignored "set_propagated_clock [lindex $object 1]"
}
proc sdc_all_inputs {} {
    return [objects all_inputs {}]
}
proc sdc_current_design {} {
    return [objects design {}]
}
proc sdc_create_clock {args} {
    if {[llength $args] != 5 || [lindex $args 0] ne "-name" || [lindex $args 2] ne "-period"} {
        fail "$::block_sdc: cannot read create_clock $args"
    }
    lassign $args - name - period object
    set port [ports_of $object create_clock]
    dict set ::clocks $name [list $period $port]
}
proc sdc_set_clock_uncertainty {side value object} {
    if {$side ni {-setup -hold} || [lindex $object 0] ne "clocks"} {
        fail "$::block_sdc: cannot read set_clock_uncertainty $side $value $object"
    }
    foreach clock [lindex $object 1] {
        dict set ::uncertainty $clock [string range $side 1 end] $value
    }
}
proc sdc_set_case_analysis {value object} {
    foreach bit [ports_of $object set_case_analysis] {
        dict set ::case_values $bit $value
    }
}
proc sdc_set_timing_derate {side kind value} {
    if {$side ni {-early -late} || $kind ni {-cell_delay -net_delay} || ![string is double -strict $value]} {
        fail "$::block_sdc: cannot read set_timing_derate $side $kind $value"
    }
    dict set ::derates [string range $side 1 end] [string range $kind 1 end] $value
}
proc sdc_set_max_fanout {value object} {
    lappend ::ignored "set_max_fanout $value"
}
proc sdc_set_driving_cell {args} {
    if {[llength $args] != 5 || [lindex $args 0] ne "-lib_cell" || [lindex $args 2] ne "-pin"} {
        fail "$::block_sdc: cannot read set_driving_cell $args"
    }
    lassign $args - cell - pin object
    foreach bit [ports_of $object set_driving_cell] {
        dict set ::drivers $bit [list $cell $pin]
    }
}
proc sdc_set_load {value object} {
    foreach bit [ports_of $object set_load] {
        dict set ::loads $bit $value
    }
}
proc budget {command args} {
    set clock ""
    set mean 0
    set side ""
    set rest {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -clock { set clock [lindex $args [incr index]] }
            -reference_pin {
                set reference [lindex $args [incr index]]
                if {[lindex $reference 0] ne "pins" || [llength [lindex $reference 1]] != 1
                        || ![string match */CLK [lindex $reference 1 0]]} {
                    fail "$::block_sdc: cannot read -reference_pin $reference in $command"
                }
                set mean 1
            }
            -max - -min { set side [string range $word 1 end] }
            default { lappend rest $word }
        }
    }
    if {$clock eq "" || !$mean || $side eq "" || [llength $rest] != 2 || ![string is double -strict [lindex $rest 0]]} {
        fail "$::block_sdc: cannot read $command $args"
    }
    lassign $rest value object
    foreach bit [ports_of $object $command] {
        dict set ::budgets $bit $side [list $command $clock $value]
    }
}
foreach command {get_ports get_clocks get_pins all_inputs current_design create_clock set_clock_uncertainty
    set_propagated_clock set_case_analysis set_timing_derate set_max_fanout set_driving_cell set_load} {
    $reader alias $command sdc_$command
}
$reader alias set_input_delay budget set_input_delay
$reader alias set_output_delay budget set_output_delay
set in [open $block_sdc]
set text [read $in]
close $in
if {[catch {$reader eval $text} message]} {
    fail "$block_sdc: $message"
}
interp delete $reader
foreach clock {clk aclk} {
    if {![dict exists $clocks $clock]} {
        fail "$block_sdc creates no clock $clock"
    }
    foreach side {setup hold} {
        if {![dict exists $uncertainty $clock $side]} {
            fail "$block_sdc sets no $side uncertainty on $clock"
        }
    }
}
foreach side {early late} {
    foreach kind {cell_delay net_delay} {
        if {![dict exists $derates $side $kind]} {
            fail "$block_sdc sets no $side $kind derate"
        }
    }
}
puts "\[row\] $block_sdc: clocks [dict keys $clocks], [dict size $budgets] port bits with budgets,\
    [dict size $case_values] under case analysis; not carried to the row: [join $ignored {, }]"

# Read the block's clock insertion from the view. The views SDC counts each port budget from the clock pin of a
# register near the mean clock arrival, which the Liberty model hides. The view gives the earliest and the latest arrival at a register of each clock, without derates,
# and their midpoint stands in for the mean. It is derated like the block's own clock tree.
set clock_of {}
dict for {clock entry} $clocks {
    dict set clock_of [lindex $entry 1] $clock
}
set in [open $liberty]
set pin ""
set type ""
set rise 0
set insertion {}
while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> type]} {
        set rise 0
    } elseif {[regexp {^\s*cell_rise\(scalar\)} $line]} {
        set rise 1
    } elseif {$rise && $type ne "" && [regexp {^\s*values\("([-0-9.]+)"\)} $line -> value]} {
        if {[dict exists $clock_of $pin]} {
            dict set insertion [dict get $clock_of $pin] $type $value
        }
        set rise 0
        set type ""
    }
}
close $in
foreach clock {clk aclk} {
    foreach side {min max} {
        if {![dict exists $insertion $clock $side]} {
            fail "$liberty gives no ${side}_clock_tree_path rise on the $clock port"
        }
    }
    set mean [expr {([dict get $insertion $clock min] + [dict get $insertion $clock max]) / 2.0}]
    dict set insertion $clock early [expr {$mean * [dict get $derates early cell_delay]}]
    dict set insertion $clock late [expr {$mean * [dict get $derates late cell_delay]}]
    puts [format "\[row\] %s: %s insertion %.3f to %.3f ns, mean %.3f ns, %.3f early and %.3f late" $liberty $clock \
        [dict get $insertion $clock min] [dict get $insertion $clock max] $mean \
        [dict get $insertion $clock early] [dict get $insertion $clock late]]
}

# Move each budget from the block's mean clock arrival to the row's clock port. The block's sign-off counts a
# budget from the arrival at a register near the mean, late on maximum paths and early on minimum ones, with no
# reconvergence credit, so the row does the same.
proc row_delay {command clock side value} {
    set arrival [dict get $::insertion $clock [expr {$side eq "max" ? "late" : "early"}]]
    if {$command eq "set_input_delay"} {
        return [expr {$value + $arrival}]
    }
    return [expr {$value - $arrival}]
}

# Sort the row ports by budget
set groups {}
set row_cases {}
set row_drivers {}
set row_loads {}
set clock_ports [lmap entry [dict values $clocks] {lindex $entry 1}]
set unconstrained {}
for {set index 0} {$index < $count} {incr index} {
    dict for {bit direction} $directions {
        if {[dict exists $joined u_sector_$index $bit] || $bit in $clock_ports} {
            continue
        }
        set port sector_${index}_$bit
        if {[regexp {^sh[we]_} $bit]} {
            fail "$bit of u_sector_$index is neither a link nor tied or open at the row's end"
        }
        if {[dict exists $case_values $bit]} {
            dict lappend row_cases [dict get $case_values $bit] $port
            continue
        }
        if {[dict exists $drivers $bit]} {
            dict lappend row_drivers [dict get $drivers $bit] $port
        }
        if {[dict exists $loads $bit]} {
            dict lappend row_loads [dict get $loads $bit] $port
        }
        set expected [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
        foreach side {max min} {
            if {![dict exists $budgets $bit $side]} {
                lappend unconstrained "$port ($side)"
                continue
            }
            lassign [dict get $budgets $bit $side] command clock value
            if {$command ne $expected} {
                fail "$block_sdc: $command on $direction $bit"
            }
            set delay [format %.4f [row_delay $command $clock $side $value]]
            dict lappend groups [list $command $clock $side $delay $value] $port
        }
    }
}
if {[llength $unconstrained]} {
    fail "[llength $unconstrained] row ports have no budget in $block_sdc: [lrange $unconstrained 0 9]"
}

# Write the row's SDC
set out [open $row_sdc w]
puts $out "# Salina-RB row of $count, corner $corner"
puts $out "# Written by tests/row_timing/row_sdc.tcl from $block_sdc and $liberty"
puts $out "\n# Clocks"
puts $out "# Every instance takes clk and aclk straight from the row's clock ports, so each clock has one phase at every"
puts $out "# instance. The views hold the clock tree inside each instance."
dict for {clock entry} $clocks {
    lassign $entry period port
    puts $out "create_clock -name $clock -period $period \[get_ports $port\]"
}
dict for {clock sides} $uncertainty {
    dict for {side value} $sides {
        puts $out "set_clock_uncertainty -$side $value \[get_clocks $clock\]"
    }
}
puts $out "set_propagated_clock \[all_clocks\]"
puts $out "\n# Mode"
dict for {value ports} $row_cases {
    puts $out "set_case_analysis $value \[get_ports {$ports}\]"
}
puts $out "\n# On-chip variation"
puts $out "# The instances' clock-to-output arcs take the cell derates as any cell. Their setup and hold constraints"
puts $out "# carry the block's own derates already, and a cell derate leaves check arcs alone. The net derates"
puts $out "# apply to the link wires, the only wires of the row."
foreach side {early late} {
    puts $out "set_timing_derate -$side -cell_delay [dict get $derates $side cell_delay] \[get_cells u_sector_*\]"
}
foreach side {early late} {
    puts $out "set_timing_derate -$side -net_delay [dict get $derates $side net_delay]"
}
puts $out "\n# Drivers and loads"
puts $out "# The clock ports get no driver, because the views were written with an ideal edge at the clock port."
dict for {driver ports} $row_drivers {
    lassign $driver cell pin
    puts $out "set_driving_cell -lib_cell $cell -pin $pin \[get_ports {$ports}\]"
}
dict for {value ports} $row_loads {
    puts $out "set_load $value \[get_ports {$ports}\]"
}
puts $out "\n# Port budgets"
puts $out "# The block counts each budget from the mean clock arrival at its registers, here taken from the views:"
dict for {clock values} $insertion {
    puts $out [format "#   %s %.4f ns early, %.4f ns late" $clock [dict get $values early] [dict get $values late]]
}
puts $out "# Each delay below is the block's budget moved by that arrival to the row's clock port."
foreach key [lsort -index 0 [lsort -index 1 [lsort -index 2 [dict keys $groups]]]] {
    lassign $key command clock side delay value
    set ports [dict get $groups $key]
    puts $out "# budget $value ns"
    puts $out "$command -clock $clock -$side $delay \[get_ports {$ports}\]"
}
close $out
set budgeted [llength [lsort -unique [concat {*}[dict values $groups]]]]
puts "\[row\] $row_sdc: budgets on $budgeted row ports, none of them share ports,\
    [llength [concat {*}[dict values $row_cases]]] row ports under case analysis"
