# Clock path stages

# Read the kit at the slow corner only
set database $::env(CHECK_DB)
puts "Clock paths of $database at the slow corner in mode func"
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

# Read the SPEF of a routed layout, else estimate the parasitics from placement as the flow does
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed > 0} {
    if {$::env(CHECK_SPEF) eq ""} {
        error "a routed database needs its SPEF"
    }
    read_spef $::env(CHECK_SPEF)
    puts "parasitics: $::env(CHECK_SPEF)"
} else {
    source $::env(RC_TCL)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Name the stage that a clock network cell belongs to
proc stage_of {name master} {
    if {$master eq "sg13g2_slgcp_1"} {
        if {[string match *_tile_* $name]} {
            return "gate copy"
        }
        return "gate"
    }
    if {[regexp {^clock_[a-z]+_root$} $name]} {
        return "trunk root"
    }
    if {[string match clock_balance_* $name]} {
        return "balancing"
    }
    if {[string match clock_split_* $name]} {
        return "split"
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [odb::dbBoolProperty_find $inst clock_register_buffer] ne "NULL"} {
        return "register buffer"
    }
    if {[string match clock_* $name]} {
        return "trunk"
    }
    if {[string match clkbuf_* $name]} {
        return "leaf tree"
    }
    return "other"
}

# Return a dictionary's value, or a default where the key is missing
proc value_or {values key default} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return $default
}

# Return the late rise arrival of a pin in ns
proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

# Walk from a sink's clock pin back to the clock port, one cell at a time
proc clock_path {sink} {
    set hops {}
    set pin $sink
    while {1} {
        set net [get_nets -of_objects $pin]
        set arrival [late_arrival $pin]
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports] > 0} {
            lappend hops [list [get_full_name $ports] port - 0.0 $arrival [llength [get_pins -of_objects $net]]]
            break
        }
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            error "net [get_full_name $net] has [llength $driver] drivers"
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set input ""
        foreach candidate [get_pins -of_objects $cell -filter "direction==input"] {
            if {[llength [get_property $candidate clocks]] > 0} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            error "no clock input on [get_full_name $cell] ($master)"
        }
        set wire [expr {$arrival - [late_arrival $driver]}]
        set delay [expr {[late_arrival $driver] - [late_arrival $input]}]
        set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
        lappend hops [list [get_full_name $cell] $master $wire $delay $arrival $fanout]
        set pin $input
    }
    return [lreverse $hops]
}

# Print one path with its stages, then the delay of each stage
set stage_names {"port buffer" "trunk root" trunk "register buffer" gate "gate copy" balancing "leaf tree" split other wire}
proc report_path {label sink} {
    set sink_arrival [late_arrival $sink]
    puts ""
    puts [format "%s: %s, %.3f ns" $label [get_full_name $sink] $sink_arrival]
    puts [format "  %7s %7s %7s  %-12s %-16s %6s  %s" output wire cell stage master fanout instance]
    set totals [dict create]
    set counts [dict create]
    set seen_root 0
    set input_wire 0.0
    foreach hop [clock_path $sink] {
        lassign $hop name master wire delay arrival fanout
        if {$master eq "port"} {
            puts [format "  %7.3f %7s %7s  %-12s %-16s %6d  %s" 0.0 - - port - $fanout $name]
            set input_wire $arrival
            continue
        }
        set stage [stage_of $name $master]
        if {$stage eq "trunk root"} {
            set seen_root 1
        } elseif {!$seen_root && $stage eq "other"} {
            set stage "port buffer"
        }
        dict incr counts $stage
        dict set totals $stage [expr {[value_or $totals $stage 0.0] + $delay}]
        dict set totals wire [expr {[value_or $totals wire 0.0] + $input_wire}]
        puts [format "  %7.3f %7.3f %7.3f  %-12s %-16s %6d  %s" \
            [expr {$arrival - $wire}] $input_wire $delay $stage $master $fanout $name]
        set input_wire $wire
    }
    dict set totals wire [expr {[value_or $totals wire 0.0] + $input_wire}]
    puts [format "  %7.3f %7.3f %7s  %-12s" $sink_arrival $input_wire - sink]

    # Check that the stages add up to the sink's arrival
    set sum 0.0
    foreach stage $::stage_names {
        set sum [expr {$sum + [value_or $totals $stage 0.0]}]
    }
    if {abs($sum - $sink_arrival) > 0.001} {
        error [format "the stages of %s add up to %.4f ns, not %.4f ns" [get_full_name $sink] $sum $sink_arrival]
    }
    set line "  stages:"
    foreach stage $::stage_names {
        if {[dict exists $totals $stage]} {
            if {$stage eq "wire"} {
                append line [format " | wire %.3f" [dict get $totals $stage]]
            } else {
                append line [format " | %s %d %.3f" $stage [value_or $counts $stage 0] [dict get $totals $stage]]
            }
        }
    }
    puts $line
    puts [format "STAGES %s %s %s" [string map {" " _} $label] [get_full_name $sink] \
        [join [lmap stage $::stage_names {format %.3f [value_or $totals $stage 0.0]}] " "]]
}

# Collect every register and SRAM clock pin with its clock and late arrival
set sinks {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        continue
    }
    set macro [[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]
    set group [get_name $clocks]
    if {$macro} {
        set group sram
    }
    lappend sinks [list $pin $group $arrival]
}
puts "clock pins with an arrival: [llength $sinks]"
if {[llength $sinks] == 0} {
    error "no register clock pin has an arrival"
}
puts "STAGE_NAMES [join [lmap stage $stage_names {string map {" " _} $stage}] " "]"

# Report the latest and the earliest sink of each group
foreach group {clk aclk sram} {
    set members [lsort -real -index 2 [lmap sink $sinks {
        if {[lindex $sink 1] ne $group} continue
        set sink
    }]]
    if {[llength $members] == 0} {
        error "no sink in group $group"
    }
    puts [format "group %s: %d pins, %.3f to %.3f ns" $group [llength $members] [lindex $members 0 2] \
        [lindex $members end 2]]
    report_path "$group latest" [lindex $members end 0]
    report_path "$group earliest" [lindex $members 0 0]
}

# Report any further sinks by name
if {[info exists ::env(CLOCK_PATH_SINKS)]} {
    foreach name $::env(CLOCK_PATH_SINKS) {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "no pin $name"
        }
        report_path named $pin
    }
}
puts "CLOCK PATHS DONE"
