# Clock tree
source flow/common.tcl

read_stage stitch
set block [ord::get_db_block]
read_constraints $::env(SDC_FUNC)
set_routing_rules

# Estimate clock wires on the layers that global routing gives them, and every wire at each corner's capacitance
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
source flow/estimate_rc.tcl
estimate_parasitics -placement

# Find the SRAMs. A wire cannot cross one from north to south, since it blocks Metal1 to Metal4.
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend sram_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Name the part of the core that a point lies in: the channel below an SRAM that has another SRAM under it, or the
# open core around the SRAMs. Clock nets stay within one part, so that no clock wire has to go round an SRAM.
proc clock_zone {x y} {
    set above ""
    set above_y ""
    set below 0
    foreach box $::sram_boxes {
        lassign $box name x0 y0 x1 y1
        if {$x < $x0 || $x > $x1} {
            continue
        }
        if {$y0 >= $y && ($above_y eq "" || $y0 < $above_y)} {
            set above $name
            set above_y $y0
        }
        if {$y1 <= $y} {
            set below 1
        }
    }
    if {$above ne "" && $below} {
        return "channel:$above"
    }
    return open
}

# Give each clock gate a copy in every tile of the core, and in every part of a tile, that holds its registers but
# not the gate. A unit's registers can lie far from its gate (the retire word sits at the south edge, the
# scoreboard in the north band), and one tree over the whole core is deep on one side and shallow on the other.
# Each copy shares the gate's enable and test enable, so the gated clocks are unchanged.
set core [$block getCoreArea]
set tile_x [expr {[$core dx] / $::env(CLOCK_TILE_COLUMNS)}]
set tile_y [expr {[$core dy] / $::env(CLOCK_TILE_ROWS)}]
proc clock_tile {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set column [expr {min($::env(CLOCK_TILE_COLUMNS) - 1, max(0, ($x - [$core xMin]) / $::tile_x))}]
    set row [expr {min($::env(CLOCK_TILE_ROWS) - 1, max(0, ($y - [$core yMin]) / $::tile_y))}]
    return [list $column $row [clock_zone $x $y]]
}

# The point just outside an SRAM's edge beside its clock pin, which lies inside the SRAM's outline
proc sram_pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - [dbu 1]}]
    } else {
        set y [expr {[$box yMax] + [dbu 1]}]
    }
    return [list $x $y]
}

# Mean location of a list of clock pins
proc pin_centre {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        if {[[[$sink getInst] getMaster] isBlock]} {
            lassign [sram_pin_point $sink] x y
        } else {
            lassign [[$sink getInst] getLocation] x y
        }
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set copies 0
set merged 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    lassign [$gate getLocation] gate_x gate_y
    set home [clock_tile $gate_x $gate_y]
    set tiles [dict create]
    foreach sink [$gated_net getITerms] {
        if {![$sink isInputSignal]} {
            continue
        }
        lassign [[$sink getInst] getLocation] x y
        if {[[[$sink getInst] getMaster] isBlock]} {
            lassign [sram_pin_point $sink] x y
        }
        dict lappend tiles [clock_tile $x $y] $sink
    }

    # Join a tile's few registers to the nearest tile of the same part within two tiles that gets a gate
    set large [dict create]
    set small [dict create]
    dict for {tile sinks} $tiles {
        if {$tile eq $home || [llength $sinks] >= $::env(CLOCK_TILE_MIN_SINKS)} {
            dict set large $tile $sinks
        } else {
            dict set small $tile $sinks
        }
    }
    dict for {tile sinks} $small {
        lassign [pin_centre $sinks] x y
        set nearest ""
        dict for {other other_sinks} $large {
            if {[lindex $other 2] ne [lindex $tile 2]} {
                continue
            }
            lassign [pin_centre $other_sinks] other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$distance <= 2 * max($tile_x, $tile_y) && ($nearest eq "" || $distance < $nearest_distance)} {
                set nearest $other
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            dict set large $tile $sinks
        } else {
            dict set large $nearest [concat [dict get $large $nearest] $sinks]
            incr merged [llength $sinks]
        }
    }

    # Move the gate itself to its largest group when none of its registers lies in its own tile
    if {![dict exists $large $home] && [dict size $large] > 0} {
        set home [lindex [lsort -integer -decreasing -stride 2 -index 1 \
            [concat {*}[lmap {tile sinks} $large {list $tile [llength $sinks]}]]] 0]
        lassign [pin_centre [dict get $large $home]] x y
        $gate setLocation $x $y
    }

    dict for {tile sinks} $large {
        if {$tile eq $home} {
            continue
        }
        lassign $tile column row zone
        set name "[$gate getName]_tile_${column}_$row"
        if {$zone ne "open"} {
            append name _channel
        }
        set copy [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        [$copy findITerm GCLK] connect $net
        foreach sink $sinks {
            $sink disconnect
            $sink connect $net
        }
        lassign [pin_centre $sinks] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "\[flow\] added $copies clock gate copies, and moved $merged registers of sparse tiles to a neighbouring copy"

# Build the trunk of both clocks
source flow/clock_trunk.tcl
global_connect

# Buffer the enable and test enable nets, which now reach the copies across the core
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
adopt_region_cells
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
estimate_parasitics -placement

# Build the trees below the taps and below every clock gate. The tree builder builds only the listed nets, so the
# trunk keeps its buffers. The kit's fanout limit of 8 holds for clock nets too. The tree builder's obstruction
# handling treats the SRAM column as one block and moves channel buffers to its outer edge, beyond an SRAM from
# their sinks, so it is turned off and the legalizer places them in the channel.
set tree_nets $tap_nets
foreach gate [$block getInsts] {
    if {[$gate getMaster] eq $gate_master} {
        lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
    }
}
set gated_nets [expr {[llength $tree_nets] - [llength $tap_nets]}]
puts "\[flow\] building clock trees below [llength $tap_nets] taps and $gated_nets clock gates"
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -repair_clock_nets \
    -apply_ndr none \
    -no_obstruction_aware \
    -no_insertion_delay

# Split each clock net that drives more than eight pins into groups of nearby pins, each behind a buffer of its
# own. The tree builder leaves the upper levels of a small tree unbuffered, and the root buffer of a gate's tree then
# drives up to 16 buffers.
proc clock_network_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set queue {}
    foreach port {clk aclk} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set output [[$iterm getInst] findITerm X]
            } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$iterm getInst] findITerm GCLK]
            } else {
                continue
            }
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $nets
}

# Location of a pin
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Groups of at most limit nearby pins, found by halving the longer side of their bounding box
proc bisect_pins {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set points {}
    foreach pin $pins {
        lappend points [concat [list $pin] [pin_point $pin]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis 1
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$height > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
        set axis 2
    }
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
    set second [lmap point [lrange $points $half end] {lindex $point 0}]
    return [concat [bisect_pins $first $limit] [bisect_pins $second $limit]]
}

set fanout_limit 8
set split_buffers 0
set pending [clock_network_nets]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= $fanout_limit} {
        continue
    }
    set master $::env(CTS_ROOT_BUFFER)
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set master [[[$driver getInst] getMaster] getName]
    }
    foreach group [bisect_pins $loads $fanout_limit] {
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach iterm $group {
            lassign [pin_point $iterm] x y
            incr sum_x $x
            incr sum_y $y
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set x [um [expr {$sum_x / [llength $group]}]]
        set y [um [expr {$sum_y / [llength $group]}]]
        insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
            -buffer_name clock_split_$split_buffers -net_name clock_split_net_$split_buffers
        incr split_buffers
    }
    lappend pending $net
}
puts "\[flow\] $split_buffers buffers split clock nets with more than $fanout_limit pins"

# Time the built tree with propagated clocks. The SDC is read again only after balancing, since its port budgets
# take as reference the register nearest the mean clock arrival when it is read.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size the leaf buffers of the trees down, each to the smallest that keeps its output edge within
# CLOCK_TREE_MAX_SLEW at the slow corner. The tree builder gives every buffer sg13g2_buf_16, and in release 1.0 those
# trees took 63.5 of the 158.6 mW of workload power, four fifths of their buffers being leaves. The upper levels keep
# their size: they drive the long wires, and sized down too they moved the latest branch from 2.254 to 2.548 ns.
# Balancing follows, so it measures the sized tree.
set tree_loads [dict create]
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] || [string match clock_split_* [$inst getName]]} {
        dict set tree_loads [$inst getName] {}
    }
}
dict for {name loads} $tree_loads {
    foreach iterm [[[[$block findInst $name] findITerm X] getNet] getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $tree_loads $load]} {
            dict lappend tree_loads $name $load
        }
    }
}
proc tree_height {name} {
    if {![dict exists $::tree_heights $name]} {
        set height 0
        foreach load [dict get $::tree_loads $name] {
            set height [expr {max($height, [tree_height $load] + 1)}]
        }
        dict set ::tree_heights $name $height
    }
    return [dict get $::tree_heights $name]
}
set tree_heights [dict create]
set tree_order [lsort -integer -index 1 [lmap name [dict keys $tree_loads] {list $name [tree_height $name]}]]
set sized [dict create]
foreach entry $tree_order {
    if {[lindex $entry 1] > 0} {
        continue
    }
    set inst [$block findInst [lindex $entry 0]]
    set original [[$inst getMaster] getName]
    set output [sta::find_pin "[lindex $entry 0]/X"]
    foreach size $::env(CTS_BUFFERS) {
        $inst swapMaster [[ord::get_db] findMaster $size]
        if {$size eq $original || [get_property $output slew_max] <= $::env(CLOCK_TREE_MAX_SLEW)} {
            break
        }
    }
    dict incr sized $size
}
puts "\[flow\] [dict size $tree_loads] tree buffers, leaves sized to an edge of $::env(CLOCK_TREE_MAX_SLEW) ns: $sized"
estimate_parasitics -placement

# Balance the branches of both clocks
source flow/clock_balance.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# Mean rising-edge arrival of a clock at its registers and SRAMs, at the slow corner
proc mean_sink_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock] == 0 && ![string match *A_CLK [get_full_name $pin]]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[string match "*slow*" [$path tag]]} {
                set sum [expr {$sum + [$path arrival]}]
                incr count
                break
            }
        }
        $paths finish
    }
    return [expr {$sum / max(1, $count) * 1e9}]
}

# Report the mean register arrival of each clock
report_tns
puts [format "\[flow\] mean arrival at the slow corner: clk %.3f ns, aclk %.3f ns" \
    [mean_sink_arrival clk] [mean_sink_arrival aclk]]
report_clock_latency -include_internal_latency -digits 3
write_db [file join $build cts_tree.odb]

# Legalize the clock buffers
adopt_region_cells
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
estimate_parasitics -placement

# Repair slew and capacitance on the nets that the gate copies and the tree moved, then setup, then hold at
# both corners
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -skip_pin_swap -repair_tns 100
remove_rebuffer_chains
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20

adopt_region_cells
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_stage cts
