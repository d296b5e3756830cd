# Clock branch balancing

# The rising-edge arrival of a pin at the slow corner, in ns, or an empty string
proc slow_rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*slow*" [$path tag]]} {
            set arrival [expr {[$path arrival] * 1e9}]
            break
        }
    }
    $paths finish
    return $arrival
}

# The clock gate or register buffer above a clock sink, found by walking up through the tree's buffers, or "" for a
# sink that the trunk drives directly
proc branch_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1" || [odb::dbBoolProperty_find $inst clock_register_buffer] ne "NULL"} {
            return $inst
        }
        if {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Every clock sink (register, latch and SRAM clock pins) with the place where a delay for its branch goes: the
# gate's clock pin, or the sink's own pin where no gate is above it
proc clock_branches {} {
    set branches [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
                continue
            }
            if {[$master getName] eq "sg13g2_slgcp_1" || [string match sg13g2_buf_* [$master getName]]} {
                continue
            }
            set gate [branch_gate $iterm]
            if {$gate ne "" && [odb::dbBoolProperty_find $gate clock_register_buffer] ne "NULL"} {
                set key "[$gate getName]/A"
            } elseif {$gate ne ""} {
                set key "[$gate getName]/CLK"
            } else {
                set key "[$inst getName]/[$mterm getName]"
            }
            dict lappend branches $key "[$inst getName]/[$mterm getName]"
        }
    }
    return $branches
}

# The mean arrival of each branch's sinks
proc branch_arrivals {branches} {
    report_tns
    set means [dict create]
    dict for {key sinks} $branches {
        set sum 0.0
        set count 0
        foreach name $sinks {
            set arrival [slow_rise_arrival [sta::find_pin $name]]
            if {$arrival ne ""} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
        if {$count > 0} {
            dict set means $key [expr {$sum / $count}]
        }
    }
    return $means
}

# Remove the tree builder's delay buffers, which pad each clock towards its latest branch
set delay_buffers {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        lappend delay_buffers [$inst getName]
    }
}
puts "\[flow\] removing [llength $delay_buffers] delay buffers of the tree builder"
if {[llength $delay_buffers] > 0} {
    remove_buffers {*}$delay_buffers
}
estimate_parasitics -placement

# The instances that end a path from an input port or start a path to an output port. The test ports are left out:
# the flow leaves scan_en free, so that it would reach every scan flop, and shift mode is timed on its own.
proc port_registers {} {
    set test_ports [get_ports {test_mode scan_en scan_in[*] scan_out[*]}]
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[lsearch -exact $test_ports $port] < 0} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {[lsearch -exact $test_ports $port] < 0} {
            lappend outputs $port
        }
    }
    set names [dict create]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                      [get_fanin -to $outputs -startpoints_only -only_cells]] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && $inst ne ""} {
            dict set names [$inst getName] 1
        }
    }
    puts "\[flow\] [dict size $names] port registers and gates"
    return $names
}

# The lead that each branch may keep on the latest branch, in ns, as the specification's clocking section derives
# it. A branch gets CLOCK_BALANCE_LEAD where every data input of its sinks has that much setup slack with ideal clocks
# and CLOCK_BALANCE_SETUP_RESERVE more, and where its gate's enable has the same with propagated clocks, since ideal
# clocks hide the gate's lead over its registers. A branch with a port register or a gate that a port drives keeps
# no lead, since the port budgets and the share ports' twins assume the latest branch there.
proc data_slack_short {inst needed} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
        }
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL"} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $needed} {
            return 1
        }
    }
    return 0
}

proc branch_leads {branches} {
    set block [ord::get_db_block]
    set lead $::env(CLOCK_BALANCE_LEAD)
    set needed [expr {$lead + $::env(CLOCK_BALANCE_SETUP_RESERVE)}]
    set ports [port_registers]
    set leads [dict create]
    set held [dict create port 0 enable 0 data 0]

    # Gates and register buffers first, with the tree's own clocks
    dict for {key sinks} $branches {
        set head [[$block findITerm $key] getInst]
        dict set leads $key $lead
        if {[[$head getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        if {[dict exists $ports [$head getName]]} {
            dict set leads $key 0.0
            dict incr held port
        } elseif {[data_slack_short $head $needed]} {
            dict set leads $key 0.0
            dict incr held enable
        }
    }

    # Then the sinks, with ideal clocks
    unset_propagated_clock [all_clocks]
    dict for {key sinks} $branches {
        if {[dict get $leads $key] == 0.0} {
            continue
        }
        foreach name $sinks {
            set inst [[$block findITerm $name] getInst]
            if {[dict exists $ports [$inst getName]]} {
                dict set leads $key 0.0
                dict incr held port
                break
            }
            if {[data_slack_short $inst $needed]} {
                dict set leads $key 0.0
                dict incr held data
                break
            }
        }
    }
    set_propagated_clock [all_clocks]
    puts [format "\[flow\] %d branches may lead by %.3f ns; no lead for %d with a port register or gate, %d with a\
        gate enable and %d with a data input under %.3f ns of setup slack" \
        [expr {[dict size $branches] - [dict get $held port] - [dict get $held enable] - [dict get $held data]}] \
        $lead [dict get $held port] [dict get $held enable] [dict get $held data] $needed]
    return $leads
}

# Delay each early branch at its gate, or at its register buffer or register, towards the latest branch of both
# clocks as the tree builder left it, less the lead that the branch may keep. Each round inserts the buffers that
# the measured gap asks for, beside the pin, and measures again.
set branches [clock_branches]
puts "\[flow\] [dict size $branches] clock branches"
set leads [branch_leads $branches]
set inserted 0
set latest ""
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set means [branch_arrivals $branches]
    set values [dict values $means]
    if {$latest eq ""} {
        set latest [tcl::mathfunc::max {*}$values]
    }
    puts [format "\[flow\] round %d: branch means from %.3f to %.3f ns, latest branch %.3f ns" $round \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $latest]
    set added 0
    dict for {key mean} $means {
        set gap [expr {$latest - [dict get $leads $key] - $mean}]
        if {$gap < $::env(CLOCK_BALANCE_STEP)} {
            continue
        }
        set count [expr {min(max(1, int($gap / $::env(CLOCK_BALANCE_BUFFER_DELAY))), $::env(CLOCK_BALANCE_MAX_BUFFERS))}]
        set pin [sta::find_pin $key]
        lassign [[[ord::get_db_block] findITerm $key] getAvgXY] found x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins $pin -location [list [um $x] [um $y]] \
                -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
            incr inserted
            incr added
        }
    }
    if {$added == 0} {
        break
    }
    adopt_region_cells
    detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
    estimate_parasitics -placement
}
puts "\[flow\] $inserted balancing buffers inserted"
