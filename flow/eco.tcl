# Timing repair on the routed database
source flow/common.tcl

set start [clock seconds]
read_stage route
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# Extract a routed database in a session of its own and time this session by its wires
proc time_extracted {database spef} {
    exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
        -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    return [list [sta::worst_slack -max] [sta::endpoint_violation_count max] \
        [sta::worst_slack -min] [sta::endpoint_violation_count min]]
}

# Record each cell's master and place, and each net's pins
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Route the nets that have no wires
proc route_changes {report} {
    detailed_route \
        -output_drc $report \
        -droute_end_iter $::env(DRT_END_ITERATION) \
        -verbose 1
}

# Count the violations in a router's report, and fail on a report that holds anything else
proc drc_violations {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        error "$report holds no violation records but is not empty"
    }
    return $count
}

# Time the routed wires
lassign [time_extracted [file join $build route.odb] [file join $build route.spef]] \
    setup_before setup_misses_before hold_before hold_misses_before
puts [format "\[flow\] routed: setup WNS %.3f ns at %d endpoints, hold WNS %.3f ns at %d endpoints" \
    $setup_before $setup_misses_before $hold_before $hold_misses_before]
set cells_before [cell_states]
set pins_before [net_pins]

# Repair setup by sizing only, then hold without giving setup away. On a routed design the resizer builds its
# buffer trees from the global routes, which it loads from the guides in the database. Several thousand nets
# have pins outside their guides, so rebuffering and buffer removal stop there (RSZ-0074, or a crash).
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 2

# Find the pins over a slew or capacitance limit on the routed wires
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set limit_report [utl::redirectStringEnd]
set limit_nets [dict create]
foreach line [split $limit_report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
        } elseif {[$block findBTerm $name] ne "NULL"} {
            set net [[$block findBTerm $name] getNet]
        } else {
            utl::error FLW 21 "$name is over a limit but is neither a pin nor a port"
        }
        dict set limit_nets [$net getName] $name
    }
}
puts "\[flow\] [dict size $limit_nets] nets over a slew or capacitance limit"

# Mend each such net. A tie cell gets a copy beside every SRAM pin that it drives, since one tie cell along an
# SRAM edge reaches pins hundreds of um apart. An SRAM output gets a buffer at its pin, and a gate is sized up or,
# at its largest size, followed by a buffer.
set mended [dict create ties 0 buffers 0 resized 0]
dict for {name violator} $limit_nets {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    if {[$driver_master getName] in {sg13g2_tiehi sg13g2_tielo}} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set tie_name "eco_tie_[dict get $mended ties]"
            set tie [odb::dbInst_create $block $driver_master $tie_name]
            set tie_net [odb::dbNet_create $block "${tie_name}_net"]
            [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
            $iterm disconnect
            $iterm connect $tie_net
            lassign [$iterm getAvgXY] found x y
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            dict incr mended ties
        }
    } elseif {[$driver_master isBlock]} {
        lassign [$driver getAvgXY] found x y
        insert_buffer -buffer_cell $::env(ECO_BUFFER) -net [sta::find_net [string map {\\ {}} $name]] \
            -location [list [um $x] [um $y]] -buffer_name eco_buffer_[dict get $mended buffers]
        dict incr mended buffers
    } else {
        set stronger ""
        if {[regexp {^(.*)_([0-9]+)$} [$driver_master getName] -> stem size]} {
            foreach step {2 4 8} {
                set candidate [[ord::get_db] findMaster ${stem}_[expr {$size * $step}]]
                if {$candidate ne "NULL"} {
                    set stronger $candidate
                    break
                }
            }
        }
        if {$stronger ne ""} {
            $driver_inst swapMaster $stronger
            dict incr mended resized
        } else {
            lassign [$driver_inst getLocation] x y
            insert_buffer -buffer_cell $::env(ECO_BUFFER) -net [sta::find_net [string map {\\ {}} $name]] \
                -location [list [um $x] [um $y]] -buffer_name eco_buffer_[dict get $mended buffers]
            dict incr mended buffers
        }
    }
}
puts "\[flow\] limits: [dict get $mended ties] tie cells added, [dict get $mended buffers] buffers inserted,\
    [dict get $mended resized] drivers sized up"

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
adopt_region_cells
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the cells that the repair added, resized and removed
set cells_after [cell_states]
lassign {0 0 0 0} added resized moved removed
set kinds [dict create]
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
        regsub {[0-9_]+$} $name {} kind
        dict incr kinds $kind
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        incr resized
    } elseif {[dict get $cells_before $name] ne $state} {
        incr moved
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
    }
}
puts "\[flow\] repair added $added cells ($kinds), resized $resized, moved $moved others and removed $removed"

# Unroute every net whose pins changed or moved
set pins_after [net_pins]
set changed [dict create]
dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
}
dict for {name terms} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        dict set changed $name 1
    }
}
set unrouted 0
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "\[flow\] [dict size $changed] nets changed, $unrouted of them still had wires and lost them"

# Route the changed nets. The incremental router has already taken the wires off most of them.
global_route -end_incremental -congestion_report_file [file join $build eco_congestion.rpt]
set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
        incr open_nets
    }
}
puts "\[flow\] $open_nets nets to route again"
set drc_report [file join $build eco_drc.rpt]
route_changes $drc_report

# Repair the antennas that the new wires break and route the diodes in, for up to two rounds
set antenna_report [file join $build eco_antenna.rpt]
set antennas [check_antennas -report_file $antenna_report]
for {set round 1} {$round <= 2 && $antennas > 0} {incr round} {
    if {![repair_antennas -iterations 1 -ratio_margin 10]} {
        break
    }
    route_changes $drc_report
    set antennas [check_antennas -report_file $antenna_report]
}
puts "\[flow\] $antennas nets break antenna rules after the ECO"

# Stop on any violation that the router left
set drc_count [drc_violations $drc_report]
if {$drc_count > 0} {
    utl::error FLW 20 "detailed routing left $drc_count violations in $drc_report"
}
puts "\[flow\] detailed routing left no violations"
write_stage eco

# Time the written database by a fresh extraction
lassign [time_extracted [file join $build eco.odb] [file join $build eco.spef]] \
    setup_after setup_misses_after hold_after hold_misses_after
puts [format "\[flow\] after the ECO: setup WNS %.3f ns at %d endpoints, hold WNS %.3f ns at %d endpoints" \
    $setup_after $setup_misses_after $hold_after $hold_misses_after]
report_tns -digits 3
puts "\[flow\] ECO took [expr {[clock seconds] - $start}] s"
