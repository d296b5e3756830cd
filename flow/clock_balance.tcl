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

# The clock gate above a clock sink, found by walking up through the tree's buffers, or "" for a sink that the
# trunk drives directly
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
        if {$master eq "sg13g2_slgcp_1"} {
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
            if {$gate ne ""} {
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

# Delay each early branch at its gate, or at its register, towards the latest branch of both clocks as the tree
# builder left it. Each round inserts the buffers that the measured gap asks for, beside the pin, and measures again.
set branches [clock_branches]
puts "\[flow\] [dict size $branches] clock branches"
set inserted 0
set target ""
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set means [branch_arrivals $branches]
    set values [dict values $means]
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}$values]
    }
    puts [format "\[flow\] round %d: branch means from %.3f to %.3f ns, target %.3f ns" $round \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
    set added 0
    dict for {key mean} $means {
        set gap [expr {$target - $mean}]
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
