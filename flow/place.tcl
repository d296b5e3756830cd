# Placement
source flow/common.tcl

read_stage pdn
set block [ord::get_db_block]
read_constraints $::env(SDC_FUNC)
check_constrained
set_routing_rules

# Remove the buffers of synthesis, since repair builds the fanout trees from placed locations
remove_buffers

# Buffer the ports, then place globally for timing and routability. The timing-driven iterations keep none of
# their repair buffers: those join no region group, so the placer spread about 11,000 of them on lane and north
# nets over the free area outside the regions, which then held more than it could (target density 1.03). Its
# wirelength tripled before it reached the overflow target, and repair after it buffered lane nets through the
# south band (run r15). Repair after global placement buffers from the final locations.
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -overflow $::env(GPL_OVERFLOW) \
    -keep_resize_below_overflow 0 -pad_left 1 -pad_right 1

# Move the retire stage to the retire pins: the retire word, its second word, the entry count and every cell that
# ret_ready reaches before a register, the placer's buffers included. Left where global placement puts them, half
# way to the scoreboard's entries, they receive ret_ready 1.6 ns late after the tree. Legalization spreads them
# around the pins, and repair buffers the entries' status, which has the whole cycle to come south.
set retire_patterns {u_scoreboard.ret_* u_scoreboard.skid_* u_scoreboard.occupancy* u_scoreboard.scoreboard_full*}
set retire {}
set frontier [list [[$block findBTerm ret_ready] getNet]]
while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $retire [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        dict set retire [$inst getName] $inst
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend frontier [$output getNet]
            }
        }
    }
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $retire_patterns {
        if {[string match $pattern $name]} {
            dict set retire [$inst getName] $inst
        }
    }
}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach bterm [$block getBTerms] {
    if {[string match ret_* [$bterm getName]]} {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
        incr count
    }
}
set core [$block getCoreArea]
set retire_x [expr {round($sum_x / $count)}]
set retire_y [expr {max(round($sum_y / $count), [$core yMin])}]
dict for {name inst} $retire {
    $inst setLocation $retire_x $retire_y
}
puts [format "\[place\] %d retire cells moved to the retire pins at (%.2f, %.2f)" [dict size $retire] [um $retire_x] \
    [um $retire_y]]

# Take the SRAMs out of the lane pair groups, where they served the global placer as obstacles.
# The legalizer would try to move a fixed macro that belongs to a group.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $group removeInst $inst
        }
    }
}

# Put the read-data registers and the input drivers at the SRAM pins, before the region groups are filled
source flow/sram_pins.tcl
place_sram_pin_cells

# Let cells that the placer left inside a region join its group
adopt_region_cells

# Split a group of sinks in two across the longer side of their bounding box until each part has at most
# max_loads, and return the parts
proc split_by_location {sinks max_loads} {
    if {[llength $sinks] <= $max_loads} {
        return [list $sinks]
    }
    set points {}
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        lappend points [list $sink $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
        [split_by_location [lrange $sorted $half end] $max_loads]]
}

# Give each tie cell at most eight nearby loads. Flops without a reset have their reset pin tied high, and one tie
# cell of synthesis can drive hundreds of pins across a unit, which the resizer leaves alone as a constant net.
set tie_copies 0
foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 8} {
        continue
    }
    set groups [split_by_location $loads 8]
    foreach group [lrange $groups 1 end] {
        set name "[$tie getName]_copy_$tie_copies"
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block "${name}_net"]
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            $load disconnect
            $load connect $copy_net
            lassign [[$load getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr tie_copies
    }
    set sum_x 0
    set sum_y 0
    foreach load [lindex $groups 0] {
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
}
global_connect
puts "\[flow\] added $tie_copies tie cells, at most eight loads each"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
size_sram_pin_buffers

# Legalize
adopt_region_cells
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose

# Report the SRAM pins at the slow corner
estimate_parasitics -placement
report_sram_pins
report_check_types -max_slew -max_capacitance -violators

write_stage place
