# Timing repair on the routed database
source flow/common.tcl

# Time the repair with the standard-cell views that sign-off reads
set ::env(SLOW_LIBS) $::env(ECO_SLOW_LIBS)
set ::env(FAST_LIBS) $::env(ECO_FAST_LIBS)

set start [clock seconds]
read_stage route
set block [ord::get_db_block]
set_routing_rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# Rename each net that carries an instance's name, as the clock trunk's nets do. The SPEF reader takes NAME:INDEX
# as an instance pin first, and would drop their coupling from every extraction that a round reads back.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "\[flow\] renamed $renamed nets that carried an instance's name"

# Hold each macro's pins to its own slew and capacitance limits less the margin. Its view gives one slew limit
# for all pins and one capacitance limit for its outputs, so the least of each serves the whole cell.
set macro_limits {}
foreach lib $::env(SLOW_LIBS) {
    foreach macro $::env(SRAM_MACROS) {
        if {![string match "*${macro}_*" [file tail $lib]]} {
            continue
        }
        set channel [open $lib]
        set text [read $channel]
        close $channel
        set slews [regexp -all -inline {max_transition\s*:\s*"?([0-9.eE+-]+)"?\s*;} $text]
        set loads [regexp -all -inline {max_capacitance\s*:\s*"?([0-9.eE+-]+)"?\s*;} $text]
        set slew [tcl::mathfunc::min {*}[lmap {match value} $slews {set value}]]
        set load [tcl::mathfunc::min {*}[lmap {match value} $loads {set value}]]
        lappend macro_limits $macro [expr {$slew * (1 - $::env(ECO_LIMIT_MARGIN))}] \
            [expr {$load * (1 - $::env(ECO_LIMIT_MARGIN))}]
    }
}
foreach {macro slew load} $macro_limits {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro} {
            set cell [[sta::find_instance [string map {\\ {}} [$inst getName]]] cell]
            sta::set_slew_limit_cell $cell max $slew
            sta::set_cell_capacitance_limit $cell max $load
            puts [format "\[flow\] %s held to %.4f ns and %.4f pF" $macro $slew $load]
            break
        }
    }
}

# Extract a routed database in a session of its own and time this session by its wires
proc time_extracted {database spef} {
    exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
        -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner "[file rootname $spef]_$corner.spef"
    }
}

# Count the endpoints below a margin
proc endpoints_below {side margin} {
    set count 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin] {
        incr count
    }
    return $count
}

# Find the pins over a slew or capacitance limit, and their nets. The design's data slew limit steers repair
# only, so the check takes the views' limits and the macros' tightened ones, as sign-off does.
proc limit_violators {} {
    set block [ord::get_db_block]
    set_max_transition 100 [current_design]
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set report [utl::redirectStringEnd]
    set_max_transition $::env(MAX_DATA_SLEW) [current_design]
    set nets [dict create]
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
            if {$iterm ne "NULL"} {
                set net [$iterm getNet]
            } elseif {[$block findBTerm $name] ne "NULL"} {
                set net [[$block findBTerm $name] getNet]
            } else {
                utl::error FLW 21 "$name is over a limit but is neither a pin nor a port"
            }
            dict set nets [$net getName] $name
        }
    }
    return $nets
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

# Mend each net over a limit. A tie cell gets a copy beside every SRAM pin that it drives, since one tie cell
# along an SRAM edge reaches pins hundreds of um apart. An SRAM output gets a buffer at its pin, and a gate is
# sized up or, at its largest size, followed by a buffer.
proc mend_limits {limit_nets round} {
    set block [ord::get_db_block]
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
        set buffer_name eco${round}_buffer_[dict get $mended buffers]
        if {[$driver_master getName] in {sg13g2_tiehi sg13g2_tielo}} {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
                    continue
                }
                set tie_name "eco${round}_tie_[dict get $mended ties]"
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
                -location [list [um $x] [um $y]] -buffer_name $buffer_name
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
                    -location [list [um $x] [um $y]] -buffer_name $buffer_name
                dict incr mended buffers
            }
        }
    }
    puts "\[flow\] limits: [dict get $mended ties] tie cells added, [dict get $mended buffers] buffers inserted,\
        [dict get $mended resized] drivers sized up"
}

# Strengthen each driver on a path below the repair margin whose output edge is slower than ECO_DRIVER_SLEW. A
# cell that comes in a larger size takes the next one, and one at its largest size gets a buffer at its output.
# The resizer cannot rebuffer where a net has no usable global route (RSZ-0074), so without this step a gate at its
# largest size keeps its slow edge, as a nor3_2 driving 121 fF with a 1.19 ns edge did on r7's worst path.
proc strengthen_drivers {round} {
    set seen [dict create]
    set resized 0
    set buffered 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $::env(ECO_REPAIR_MARGIN)] {
        set path [$path_end path]
        set start [[$path start_path] pin]
        set data_pins {}
        foreach pin [$path pins] {
            lappend data_pins $pin
            if {$pin eq $start} {
                break
            }
        }
        foreach pin $data_pins {
            set name [get_full_name $pin]
            if {[dict exists $seen $name] || [get_property $pin direction] ne "output"} {
                continue
            }
            dict set seen $name 1
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [get_property $pin slew_max] < $::env(ECO_DRIVER_SLEW)} {
                continue
            }
            set net [$iterm getNet]
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$master isBlock]} {
                continue
            }
            set stronger ""
            if {[regexp {^(.*)_([0-9]+)$} [$master getName] -> stem size]} {
                foreach step {2 4 8} {
                    set candidate [[ord::get_db] findMaster ${stem}_[expr {$size * $step}]]
                    if {$candidate ne "NULL"} {
                        set stronger $candidate
                        break
                    }
                }
            }
            if {$stronger ne ""} {
                puts [format "\[flow\]   %s (%s) edge %.3f ns: sized to %s" $name [$master getName] \
                    [get_property $pin slew_max] [$stronger getName]]
                $inst swapMaster $stronger
                incr resized
            } else {
                puts [format "\[flow\]   %s (%s) edge %.3f ns: buffered" $name [$master getName] \
                    [get_property $pin slew_max]]
                lassign [$iterm getAvgXY] found x y
                insert_buffer -buffer_cell $::env(ECO_DRIVER_BUFFER) -net [sta::find_net [string map {\\ {}} [$net getName]]] \
                    -location [list [um $x] [um $y]] -buffer_name eco${round}_driver_$buffered
                incr buffered
            }
        }
    }
    puts "\[flow\] drivers: $resized sized up, $buffered followed by a buffer"
}

# Repair setup, rebuffering as well as sizing. Should the resizer stop on a net whose pins lie outside its
# global route (RSZ-0074), it repairs by sizing only.
proc repair_setup {} {
    set options [list -setup -setup_margin $::env(ECO_REPAIR_MARGIN) -skip_pin_swap -skip_buffer_removal \
        -skip_gate_cloning -repair_tns 100]
    if {[catch {repair_timing {*}$options} message]} {
        puts "\[flow\] setup repair with rebuffering stopped ($message), so it repairs by sizing only"
        repair_timing {*}$options -skip_buffering
    }
}

# Legalize the new and resized cells only
proc legalize_changes {cells_before} {
    set block [ord::get_db_block]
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
    detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Count the cells that a round added, resized, moved and removed, and take the wires off every net whose pins
# changed or moved
proc unroute_changes {cells_before pins_before} {
    set block [ord::get_db_block]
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
    return [dict size $changed]
}

# Route the changed nets, repair the antennas that the new wires break, and stop on any violation left
proc reroute_changes {round} {
    set block [ord::get_db_block]
    global_route -end_incremental -congestion_report_file [file join $::build eco${round}_congestion.rpt]
    set open_nets 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
            incr open_nets
        }
    }
    puts "\[flow\] $open_nets nets to route again"
    set drc_report [file join $::build eco${round}_drc.rpt]
    route_changes $drc_report

    set antenna_report [file join $::build eco${round}_antenna.rpt]
    set antennas [check_antennas -report_file $antenna_report]
    for {set pass 1} {$pass <= 2 && $antennas > 0} {incr pass} {
        if {![repair_antennas -iterations 1 -ratio_margin 10]} {
            break
        }
        route_changes $drc_report
        set antennas [check_antennas -report_file $antenna_report]
    }
    puts "\[flow\] $antennas nets break antenna rules after round $round"

    set drc_count [drc_violations $drc_report]
    if {$drc_count > 0} {
        utl::error FLW 20 "detailed routing left $drc_count violations in $drc_report"
    }
    puts "\[flow\] detailed routing left no violations"
}

# Check and mend in rounds. Each round times the last routed database by a fresh extraction, ends the stage
# when its checks are clean or the round before gained nothing, and otherwise repairs, legalizes and reroutes.
set database [file join $build route.odb]
set best_database $database
set best_score {}
set previous {}
for {set round 0} {1} {incr round} {
    set round_start [clock seconds]
    time_extracted $database [file join $build eco${round}.spef]

    # Read the SDC once the first extraction is in, since its port budgets take as reference the register nearest
    # the mean clock arrival when it is read
    if {$round == 0} {
        set ::clock_tree_built 1
        read_constraints $::env(SDC_FUNC)
    }
    set setup_wns [sta::worst_slack -max]
    set setup_tns [sta::total_negative_slack -max]
    set hold_wns [sta::worst_slack -min]
    set setup_below [endpoints_below max $::env(ECO_SETUP_MARGIN)]
    set hold_below [endpoints_below min $::env(ECO_HOLD_MARGIN)]
    set limit_nets [limit_violators]
    set failing [expr {$setup_below + $hold_below + [dict size $limit_nets]}]
    puts [format "\[flow\] round %d timed: setup WNS %.3f ns, TNS %.3f ns, %d endpoints below %.3f ns;\
        hold WNS %.3f ns, %d endpoints below %.3f ns; %d nets over a slew or capacitance limit" \
        $round $setup_wns $setup_tns $setup_below $::env(ECO_SETUP_MARGIN) $hold_wns $hold_below \
        $::env(ECO_HOLD_MARGIN) [dict size $limit_nets]]
    dict for {name pin} $limit_nets {
        puts "\[flow\]   over a limit: $pin"
    }

    set score [list $failing [expr {-$setup_tns}]]
    if {$best_score eq "" || [lindex $score 0] < [lindex $best_score 0]
            || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
        set best_score $score
        set best_database $database
    }

    if {$failing == 0} {
        puts "\[flow\] round $round: checks clean"
        break
    }
    if {$previous ne "" && [lindex $score 0] >= [lindex $previous 0] && [lindex $score 1] >= [lindex $previous 1] - 0.001} {
        puts "\[flow\] round $round gained nothing on the round before"
        break
    }
    if {$round >= $::env(ECO_ROUNDS)} {
        puts "\[flow\] $::env(ECO_ROUNDS) rounds done"
        break
    }
    set previous $score

    # Repair timing, then mend the limits
    set next [expr {$round + 1}]
    set cells_before [cell_states]
    set pins_before [net_pins]
    global_route -start_incremental
    strengthen_drivers $next
    repair_setup
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
        -max_buffer_percent 2
    mend_limits [limit_violators] $next

    # Legalize, reroute and write the round's database
    legalize_changes $cells_before
    if {[unroute_changes $cells_before $pins_before] == 0} {
        puts "\[flow\] round $next changed nothing, so it is not routed"
        break
    }
    reroute_changes $next
    set database [file join $build eco_round${next}.odb]
    write_db $database
    puts "\[flow\] round $next repaired and routed in [expr {[clock seconds] - $round_start}] s"
}

# Keep the best database of the rounds
file copy -force $best_database [file join $build eco.odb]
puts "\[flow\] kept [file tail $best_database] as the stage's database"
report_tns -digits 3
puts "\[flow\] ECO took [expr {[clock seconds] - $start}] s"
