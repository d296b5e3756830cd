# Clock trunk

# Find the SRAM column
set column_x0 ""
foreach box $sram_boxes {
    lassign $box name x0 y0 x1 y1
    if {$column_x0 eq ""} {
        lassign [list $x0 $y0 $x1 $y1] column_x0 column_y0 column_x1 column_y1
    }
    set column_x0 [expr {min($column_x0, $x0)}]
    set column_y0 [expr {min($column_y0, $y0)}]
    set column_x1 [expr {max($column_x1, $x1)}]
    set column_y1 [expr {max($column_y1, $y1)}]
}
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Find the lane channels, the gaps between SRAMs on the column's centre line that cells can use
set centre_x [expr {($column_x0 + $column_x1) / 2}]
set spans {}
foreach box $sram_boxes {
    lassign $box name x0 y0 x1 y1
    if {$x0 <= $centre_x && $x1 >= $centre_x} {
        lappend spans [list $y0 $y1]
    }
}
set spans [lsort -integer -index 0 $spans]
set channel_min_height $::env(CLOCK_CHANNEL_MIN_HEIGHT)
set channel_min_height [dbu $channel_min_height]
set channels {}
for {set index 1} {$index < [llength $spans]} {incr index} {
    set bottom [lindex $spans [expr {$index - 1}] 1]
    set top [lindex $spans $index 0]
    if {$top - $bottom >= $channel_min_height} {
        set middle [expr {($bottom + $top) / 2}]
        lappend channels [list $middle [clock_zone $centre_x $middle]]
    }
}
puts "\[flow\] clock trunk: [llength $channels] lane channels"

# Lay out the trunk's nodes and taps, each with its location, its parent and the zone that a tap serves. Each clock
# runs from its pin at the south edge to a hub in the middle of the south band, which feeds four taps in that band
# and a riser up each strip. A riser has a node beside each lane channel, which feeds a tap in the strip and a tap
# in its half of the channel, and its top node feeds a tap in the north band.
set south_top $column_y0
set hub_y [expr {($core_y0 + $south_top) / 2}]
set strip_x(west) [expr {($core_x0 + $column_x0) / 2}]
set strip_x(east) [expr {($column_x1 + $core_x1) / 2}]
set half_x(west) [expr {$column_x0 + ($column_x1 - $column_x0) / 4}]
set half_x(east) [expr {$column_x0 + 3 * ($column_x1 - $column_x0) / 4}]
set quarter_x(west) [expr {$core_x0 + ($core_x1 - $core_x0) / 4}]
set quarter_x(east) [expr {$core_x0 + 3 * ($core_x1 - $core_x0) / 4}]
set north_y [expr {($column_y1 + $core_y1) / 2}]
set skeleton {}
lappend skeleton [list hub "" $hub_y root ""]
foreach side {west east} {
    foreach level {0.25 0.75} {
        set y [expr {round($core_y0 + $level * ($south_top - $core_y0))}]
        lappend skeleton [list tap_south_${side}_[expr {round($level * 4)}] $quarter_x($side) $y hub open]
    }
    set parent hub
    set index 0
    foreach channel $channels {
        lassign $channel y zone
        set node riser_${side}_$index
        lappend skeleton [list $node $strip_x($side) $y $parent ""]
        lappend skeleton [list tap_strip_${side}_$index $strip_x($side) $y $node open]
        lappend skeleton [list tap_channel_${side}_$index $half_x($side) $y $node $zone]
        set parent $node
        incr index
    }
    lappend skeleton [list tap_north_$side $quarter_x($side) $north_y $parent open]
}

# An L-shaped path between two points that keeps both legs off the SRAM column, as a list of corner points
proc leg_blocked {x0 y0 x1 y1} {
    return [expr {max($x0, $x1) > $::column_x0 && min($x0, $x1) < $::column_x1 &&
        max($y0, $y1) > $::column_y0 && min($y0, $y1) < $::column_y1}]
}
proc trunk_path {x0 y0 x1 y1} {
    if {![leg_blocked $x0 $y0 $x1 $y0] && ![leg_blocked $x1 $y0 $x1 $y1]} {
        return [list $x0 $y0 $x1 $y0 $x1 $y1]
    }
    return [list $x0 $y0 $x0 $y1 $x1 $y1]
}

# The point at a given distance along a path
proc path_point {path distance} {
    foreach {x0 y0} [lrange $path 0 1] {}
    foreach {x1 y1} [lrange $path 2 end] {
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length && $length > 0} {
            set fraction [expr {double($distance) / $length}]
            return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
        }
        set distance [expr {$distance - $length}]
        set x0 $x1
        set y0 $y1
    }
    return [list $x0 $y0]
}

# Assign each load of a clock pin's net to the nearest tap in its own zone
proc assign_loads {clock skeleton} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock] getNet]
    set loads [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set zone [clock_zone $x $y]
        set best ""
        foreach node $skeleton {
            lassign $node name tap_x tap_y parent tap_zone
            if {$tap_zone ne $zone} {
                continue
            }
            set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 20 "no clock tap serves [[$iterm getInst] getName] in zone $zone"
        }
        dict lappend loads $best $iterm
    }
    return $loads
}

# Keep the nodes that lead to a tap with loads, and count the buffers from the pin to each tap
proc trunk_depths {root_x root_y skeleton loads} {
    set kept [dict create root [list $root_x $root_y "" 1]]
    foreach node $skeleton {
        lassign $node name x y parent zone
        if {$x eq ""} {
            set x $root_x
        }
        dict set position $name [list $x $y $parent]
    }
    foreach tap [dict keys $loads] {
        set name $tap
        while {$name ne "root" && ![dict exists $kept $name]} {
            lassign [dict get $position $name] x y parent
            dict set kept $name [list $x $y $parent 0]
            set name $parent
        }
    }
    foreach node $skeleton {
        set name [lindex $node 0]
        if {![dict exists $kept $name]} {
            continue
        }
        lassign [dict get $kept $name] x y parent
        lassign [dict get $kept $parent] parent_x parent_y
        set path [trunk_path $parent_x $parent_y $x $y]
        set length 0
        foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set feeds [expr {max(0, int(ceil(double($length) / $::trunk_spacing)) - 1)}]
        set depth [expr {[lindex [dict get $kept $parent] 3] + $feeds + 1}]
        dict set kept $name [list $x $y $parent $depth $path $length $feeds]
    }
    return $kept
}

# Plan both clocks' trunks, and pad each tap's last stretch to the depth of the deepest tap of either clock
set trunk_spacing [dbu $::env(CLOCK_TRUNK_SPACING)]
set trunk_plans [dict create]
set trunk_depth 0
foreach clock {clk aclk} {
    set pin_box [[[ord::get_db_block] findBTerm $clock] getBBox]
    set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set root_y $core_y0
    set loads [assign_loads $clock $skeleton]
    set kept [trunk_depths $root_x $root_y $skeleton $loads]
    dict for {tap sinks} $loads {
        set trunk_depth [expr {max($trunk_depth, [lindex [dict get $kept $tap] 3])}]
    }
    dict set trunk_plans $clock [list $kept $loads]
}
puts "\[flow\] clock trunk: $trunk_depth buffers from each clock pin to each tap"

# Build the trunks. A tap drives the net that the tree builder builds below, named after the clock and the tap.
# Where a tap would drive clock gates and registers together, the registers hang on a buffer of their own (a register
# buffer, marked by the property clock_register_buffer), so that their tree is built and balanced as one branch and
# does not deepen the tree above the gates.
set trunk_buffer $::env(CLOCK_TRUNK_BUFFER)
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set tap_nets {}
set trunk_buffers 0
foreach clock {clk aclk} {
    lassign [dict get $trunk_plans $clock] kept loads
    set pin_net [[$block findBTerm $clock] getNet]
    set driven [dict create]
    lassign [dict get $kept root] root_x root_y
    set root [odb::dbInst_create $block $trunk_master clock_${clock}_root]
    $root setLocation $root_x $root_y
    $root setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block clock_${clock}_root]
    $root_net setSigType CLOCK
    [$root findITerm X] connect $root_net
    dict set driven root $root_net
    incr trunk_buffers
    foreach node $skeleton {
        set name [lindex $node 0]
        if {![dict exists $kept $name]} {
            continue
        }
        lassign [dict get $kept $name] x y parent depth path length feeds
        if {[string match tap_* $name]} {
            set feeds [expr {$feeds + $trunk_depth - $depth}]
        }
        set input [dict get $driven $parent]
        for {set index 1} {$index <= $feeds + 1} {incr index} {
            if {$index <= $feeds} {
                set inst_name clock_${clock}_${name}_feed_$index
                lassign [path_point $path [expr {$length * $index / ($feeds + 1)}]] buffer_x buffer_y
            } else {
                set inst_name clock_${clock}_$name
                set buffer_x $x
                set buffer_y $y
            }
            set inst [odb::dbInst_create $block $trunk_master $inst_name]
            $inst setLocation $buffer_x $buffer_y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $input
            set input [odb::dbNet_create $block $inst_name]
            $input setSigType CLOCK
            [$inst findITerm X] connect $input
            incr trunk_buffers
        }
        dict set driven $name $input
        if {[dict exists $loads $name]} {
            set gate_pins {}
            set register_pins {}
            foreach iterm [dict get $loads $name] {
                if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
                    lappend gate_pins $iterm
                } else {
                    lappend register_pins $iterm
                }
            }
            foreach iterm $gate_pins {
                $iterm disconnect
                $iterm connect $input
            }
            lappend tap_nets [$input getName]
            if {[llength $register_pins] > 0 && [llength $gate_pins] > 0} {
                set group_name clock_${clock}_${name}_registers
                set group_inst [odb::dbInst_create $block $trunk_master $group_name]
                lassign [pin_centre $register_pins] group_x group_y
                $group_inst setLocation $group_x $group_y
                $group_inst setPlacementStatus PLACED
                [$group_inst findITerm A] connect $input
                odb::dbBoolProperty_create $group_inst clock_register_buffer 1
                set group_net [odb::dbNet_create $block $group_name]
                $group_net setSigType CLOCK
                [$group_inst findITerm X] connect $group_net
                foreach iterm $register_pins {
                    $iterm disconnect
                    $iterm connect $group_net
                }
                lappend tap_nets $group_name
                incr trunk_buffers
            } else {
                foreach iterm $register_pins {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            puts "\[flow\] clock trunk: tap [$input getName] drives [llength $gate_pins] gates and [llength $register_pins] registers"
        }
    }
    [$root findITerm A] connect $pin_net
}
puts "\[flow\] clock trunk: $trunk_buffers buffers, [llength $tap_nets] taps"
