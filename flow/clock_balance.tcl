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

# The instances that start a path to an output port or end a path from an input port. The test ports are left out:
# the flow leaves scan_en free, so that it would reach every scan flop, and shift mode is timed on its own.
proc port_registers {} {
    set names [dict create]
    set pins {}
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
    foreach path_end [find_timing_paths -from $inputs -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [[$path_end path] pin]
    }
    # A path lists its pins from its end back to its start
    foreach path_end [find_timing_paths -to $outputs -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [lindex [[$path_end path] pins] end]
    }
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne ""} {
            dict set names [[$iterm getInst] getName] 1
        }
    }
    return $names
}

# The lead that each branch may keep on the latest branch, in ns, as the specification's clocking section derives
# it: the full CLOCK_BALANCE_LEAD where every data input of the branch's sinks has that much setup slack and
# CLOCK_BALANCE_SETUP_RESERVE more, and none where a sink is a port register, since the port budgets and the share
# ports' twins assume the latest branch there. The slack is taken with ideal clocks, which is what a tree balanced to
# one target gives: the unbalanced tree would flatter a path whose launching branch is still early.
proc branch_leads {branches} {
    set lead $::env(CLOCK_BALANCE_LEAD)
    set needed [expr {$lead + $::env(CLOCK_BALANCE_SETUP_RESERVE)}]
    set ports [port_registers]
    unset_propagated_clock [all_clocks]
    set leads [dict create]
    set port_branches 0
    set tight_branches 0
    dict for {key sinks} $branches {
        set allowed $lead
        foreach name $sinks {
            set inst [[[ord::get_db_block] findITerm $name] getInst]
            set inst_name [$inst getName]
            if {[dict exists $ports $inst_name]} {
                set allowed 0.0
                incr port_branches
                break
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    continue
                }
                set pin [sta::find_pin $inst_name/[[$iterm getMTerm] getName]]
                if {$pin eq "NULL"} {
                    continue
                }
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $needed} {
                    set allowed 0.0
                    break
                }
            }
            if {$allowed == 0.0} {
                incr tight_branches
                break
            }
        }
        dict set leads $key $allowed
    }
    set_propagated_clock [all_clocks]
    puts [format "\[flow\] %d branches may lead by %.3f ns, %d hold port registers, %d have less setup slack than %.3f ns" \
        [expr {[dict size $branches] - $port_branches - $tight_branches}] $lead $port_branches $tight_branches $needed]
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
    detailed_placement
    estimate_parasitics -placement
}
puts "\[flow\] $inserted balancing buffers inserted"
