# Core utilization by cell kind

# Pass within two points of the specification's 53%. The floorplan sizes the core for 53% with a fixed
# allowance for the clock tree and timing repair, and the floorplan check holds that planned figure within a point.
# The cells that the tree, repair and ECOs really add differ from the allowance, so the built layout gets one
# more point on either side before it counts as off target.
set target 53.0
set band 2.0

# Read the kit and the layout
set layout $::env(CHECK_DB)
puts "Measuring the utilization of $layout"
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu_per_um / $dbu_per_um}]
if {$core_area <= 0} {
    error "the layout has no core area"
}
set cells [get_cells *]
if {[llength $cells] != [llength [$block getInsts]]} {
    error "the timing netlist holds [llength $cells] cells and the database [llength [$block getInsts]]"
}

# Mark the registers and the SRAMs
set sinks {}
foreach cell [all_registers -cells] {
    dict set sinks [get_full_name $cell] 1
}

# Walk each clock from its port to the register clock pins, marking every cell on the way
set clock_cells {}
set clock_ports [get_ports -quiet {clk aclk}]
puts "clock ports: [llength $clock_ports]"
set frontier {}
foreach port $clock_ports {
    lappend frontier [get_nets [get_full_name $port]]
}
set visited {}
while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $visited $net_name]} {
        continue
    }
    dict set visited $net_name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || $cell eq "NULL"} {
            continue
        }
        set cell_name [get_full_name $cell]
        if {[dict exists $sinks $cell_name] || [dict exists $clock_cells $cell_name]} {
            continue
        }
        dict set clock_cells $cell_name 1
        foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne "" && $next ne "NULL"} {
                lappend frontier $next
            }
        }
    }
}

# Sort every cell into one kind
set kinds {macros flops {buffers and inverters} {clock tree} logic {antenna diodes} fill taps}
foreach kind $kinds {
    dict set count $kind 0
    dict set area $kind 0.0
}
set repeater_masters {}
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set repeater_masters [get_name $lib_cell] 1
    }
}
foreach cell $cells {
    set master_name [get_property $cell ref_name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no LEF master for [get_full_name $cell] ($master_name)"
    }
    set type [$master getType]
    set name [get_full_name $cell]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type eq "CORE_SPACER"} {
        set kind fill
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {$type eq "CORE_ANTENNACELL"} {
        set kind {antenna diodes}
    } elseif {[dict exists $clock_cells $name]} {
        set kind {clock tree}
    } elseif {[dict exists $sinks $name]} {
        set kind flops
    } elseif {[dict exists $repeater_masters $master_name]} {
        set kind {buffers and inverters}
    } else {
        set kind logic
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu_per_um / $dbu_per_um}]
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
}

# Print the table of kinds
puts [format "%-22s %8s %14s %8s" kind cells "area (um2)" "of core"]
set used 0.0
foreach kind $kinds {
    set kind_area [dict get $area $kind]
    puts [format "%-22s %8d %14.1f %7.2f%%" $kind [dict get $count $kind] $kind_area [expr {100.0 * $kind_area / $core_area}]]
    if {$kind ni {fill taps}} {
        set used [expr {$used + $kind_area}]
    }
}
puts [format "%-22s %8s %14.1f" core "" $core_area]
puts [format "core %.2f x %.2f um" [expr {double([$core dx]) / $dbu_per_um}] [expr {double([$core dy]) / $dbu_per_um}]]

# Judge standard cells and macros, without fill and taps, against the core
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization_pct %.2f" $utilization]
if {abs($utilization - $target) <= $band} {
    puts [format "UTILIZATION PASS %.2f%% is within %.0f points of %.0f%%" $utilization $band $target]
} else {
    puts [format "UTILIZATION FAIL %.2f%% is more than %.0f points from %.0f%%" $utilization $band $target]
}
