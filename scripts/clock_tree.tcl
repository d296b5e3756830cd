# Clock insertion delay and skew

set insertion_limit 2.7
set skew_limit 0.6
set failures 0

proc report_check {ok what} {
    if {$ok} {
        puts "PASS $what"
    } else {
        puts "FAIL $what"
        incr ::failures
    }
}

# Read the kit at the slow corner only, so that every arrival is a slow-corner figure
set database $::env(CHECK_DB)
puts "Checking the clock tree of $database at the slow corner in mode func"
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# Count the routed nets to choose the parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "routed nets: $routed"

# Read the slow corner's parasitics of a routed layout, else estimate them from placement as the flow does.
# The extraction rules are nominal, so a routed layout needs the slow copy that the flow writes, whose
# capacitance unit carries the corner's scale.
if {$routed > 0} {
    set spef $::env(CHECK_SPEF)
    if {$spef eq "" || ![file exists $spef]} {
        puts "FAIL routed database without the slow corner's SPEF (NAME_slow.spef beside it, or the second argument)"
        puts "CLOCK TREE FAIL (no slow-corner parasitics)"
        exit 1
    }
    set channel [open $spef]
    set unit ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit]} {
            break
        }
    }
    close $channel
    set scale $::env(ECO_RC_SCALE_SLOW)
    if {![string is double -strict $unit] || abs($unit - $scale) > 1e-9} {
        puts "FAIL $spef has a capacitance unit of '$unit' PF, and the slow corner's is $scale PF"
        puts "CLOCK TREE FAIL (the parasitics are not the slow corner's)"
        exit 1
    }
    read_spef $spef
    puts "parasitics: $spef (capacitance x$unit)"
} else {
    source $::env(RC_TCL)
    if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
        set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    }
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# Read the functional constraints with propagated clocks
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
}
puts "clocks: $clock_names"

# Find the buffers and inverters that carry each clock
set repeater_masters {}
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set repeater_masters [get_name $lib_cell] 1
    }
}
set repeaters {}
foreach clock $clock_names {
    dict set repeaters $clock 0
}
foreach cell [get_cells *] {
    if {![dict exists $repeater_masters [get_property $cell ref_name]]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        foreach clock [get_property $pin clocks] {
            dict incr repeaters [get_name $clock]
        }
    }
}
dict for {clock count} $repeaters {
    report_check [expr {$count > 0}] "clock $clock passes $count buffers and inverters"
}

# Read the late rise arrival at every register and SRAM clock pin. The late arrival carries the 5% derate of the
# constraints. Skew uses the same late arrivals, so it measures the tree's own imbalance and not the derate window.
set arrivals {}
set missing {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] == 0 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend missing $name
        continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    lappend arrivals [list $name [join $clocks ,] $arrival $master]
}
puts "clock pins with an arrival: [llength $arrivals]"
report_check [expr {[llength $missing] == 0}] "[llength $missing] register or SRAM clock pins have no clock arrival"
foreach name [lrange $missing 0 9] {
    puts "  no arrival: $name"
}
if {[llength $arrivals] == 0} {
    error "no register clock pin has an arrival"
}

# Check that every SRAM clock pin is among the sinks
set macro_count 0
set macro_sinks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
foreach entry $arrivals {
    if {[[[ord::get_db] findMaster [lindex $entry 3]] isBlock]} {
        incr macro_sinks
    }
}
report_check [expr {$macro_count > 0 && $macro_sinks == $macro_count}] "$macro_sinks SRAM clock pins timed for $macro_count SRAMs"

# List the latest and earliest pins
set arrivals [lsort -real -decreasing -index 2 $arrivals]
puts "latest clock pins:"
foreach entry [lrange $arrivals 0 9] {
    lassign $entry name clock arrival master
    puts [format "  %7.3f ns  %-5s %-34s %s" $arrival $clock $master $name]
}
puts "earliest clock pins:"
foreach entry [lrange $arrivals end-4 end] {
    lassign $entry name clock arrival master
    puts [format "  %7.3f ns  %-5s %-34s %s" $arrival $clock $master $name]
}
puts "SRAM clock pins:"
foreach entry $arrivals {
    lassign $entry name clock arrival master
    if {[[[ord::get_db] findMaster $master] isBlock]} {
        puts [format "  %7.3f ns  %-5s %s" $arrival $clock $name]
    }
}

# Summarize each clock and both together
foreach clock $clock_names {
    set times {}
    foreach entry $arrivals {
        if {[lindex $entry 1] eq $clock} {
            lappend times [lindex $entry 2]
        }
    }
    if {[llength $times] == 0} {
        report_check 0 "clock $clock reaches no register"
        continue
    }
    puts [format "clock %s: %d pins, arrival %.3f to %.3f ns" $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set latest [lindex $arrivals 0 2]
set earliest [lindex $arrivals end 2]
set skew [expr {$latest - $earliest}]
puts [format "clock_insertion_ns %.3f" $latest]
puts [format "clock_skew_ns %.3f" $skew]
report_check [expr {$latest <= $insertion_limit}] [format "insertion delay %.3f ns, limit %.1f ns" $latest $insertion_limit]
report_check [expr {$skew <= $skew_limit}] [format "skew over clk and aclk %.3f ns, limit %.1f ns" $skew $skew_limit]

if {$failures == 0} {
    puts "CLOCK TREE PASS"
} else {
    puts "CLOCK TREE FAIL ($failures checks)"
}
