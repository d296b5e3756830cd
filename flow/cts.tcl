# Clock tree
source flow/common.tcl

read_stage stitch
set block [ord::get_db_block]
read_constraints $::env(SDC_FUNC)
set_routing_rules

# Estimate clock wires on the layers that global routing gives them
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Give each clock gate a copy in every tile of the core that holds its registers but not the gate.
# A unit's registers can lie far from its gate (the retire word sits at the south edge, the scoreboard in the
# north band), and one tree over the whole core is deep on one side and shallow on the other. Each copy shares
# the gate's enable and test enable, so the gated clocks are unchanged.
set core [$block getCoreArea]
set tile_x [expr {[$core dx] / $::env(CLOCK_TILE_COLUMNS)}]
set tile_y [expr {[$core dy] / $::env(CLOCK_TILE_ROWS)}]
proc clock_tile {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set column [expr {min($::env(CLOCK_TILE_COLUMNS) - 1, max(0, ($x - [$core xMin]) / $::tile_x))}]
    set row [expr {min($::env(CLOCK_TILE_ROWS) - 1, max(0, ($y - [$core yMin]) / $::tile_y))}]
    return "$column,$row"
}
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set copies 0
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
            set tile $home
        } else {
            set tile [clock_tile $x $y]
        }
        dict lappend tiles $tile $sink
    }
    dict for {tile sinks} $tiles {
        if {$tile eq $home || [llength $sinks] < $::env(CLOCK_TILE_MIN_SINKS)} {
            continue
        }
        set name "[$gate getName]_tile_[string map {, _} $tile]"
        set copy [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $sinks {
            $sink disconnect
            $sink connect $net
            lassign [[$sink getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "\[flow\] added $copies clock gate copies"
global_connect

# Buffer the enable and test enable nets, which now reach the copies across the core
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
adopt_region_cells
detailed_placement
estimate_parasitics -placement

# Build the trunk and the trees below it. The kit's fanout limit of 8 holds for clock nets too.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr none \
    -no_insertion_delay

# Time the built tree with propagated clocks
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# Balance the branches of both clocks
source flow/clock_balance.tcl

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
detailed_placement
estimate_parasitics -placement

# Repair slew and capacitance on the nets that the gate copies and the tree moved, then setup, then hold at
# both corners
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -skip_pin_swap -repair_tns 100
remove_rebuffer_chains
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20

adopt_region_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_stage cts
