# Floorplan and scan check

set failures 0
set checks 0

proc report_check {ok what} {
    incr ::checks
    if {$ok} {
        puts "PASS $what"
    } else {
        puts "FAIL $what"
        incr ::failures
    }
}

proc um {dbu} {
    return [expr {double($dbu) / $::dbu_per_um}]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# Read the flow's settings, joining continued lines
proc read_settings {path} {
    set file [open $path]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set settings {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name [regsub -all {\s+} $value " "]
        }
    }
    return $settings
}

proc read_json_file {path} {
    package require json
    set file [open $path]
    set text [read $file]
    close $file
    return [json::json2dict $text]
}

set database $::env(CHECK_DB)
set folder [file dirname $database]
puts "Checking $database against the floorplan and scan targets"
set settings [read_settings flow/settings.mk]
set figures [read_json_file [file join $folder floorplan.json]]
set file [open [file join $folder scan_config.txt]]
set scan_config [read $file]
close $file
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu_per_um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Targets of the requirements, and the layer count that the flow builds
if {![regexp {NUM_LAYERS=(\d+)} [dict get $settings TOP_PARAMS] -> layer_count] || $layer_count < 4 || $layer_count > 6
    || $layer_count % 2 != 0} {
    error "the flow's TOP_PARAMS give no even layer count from 4 to 6"
}
set pair_count [expr {$layer_count / 2}]
set expected_lanes {}
for {set lane 0} {$lane < $layer_count} {incr lane} {
    lappend expected_lanes $lane
}
set target_utilization 53.0
set target_aspect 1.5
set target_chains 8
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal5 TopMetal1}
set geometry_master RM_IHPSG13_1P_256x64_c2_bm_bist
set table_master RM_IHPSG13_1P_256x16_c2_bm_bist

# Utilization and outline
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set planned [expr {100.0 * ([dict get $figures planned_area_um2] + $macro_area) / $core_area}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report_check [expr {abs($planned - $target_utilization) <= 1.0}] \
    [format "planned utilization %.2f%% (synthesized cells, scan and tree allowances, macros) is within a point of %.0f%%" $planned $target_utilization]
report_check [expr {$placed <= $target_utilization + 1.0}] \
    [format "placed utilization %.2f%% does not exceed %.0f%% by more than a point" $placed $target_utilization]
report_check [expr {[dict get $settings CORE_UTILIZATION] == $target_utilization / 100.0}] \
    "the flow's CORE_UTILIZATION is [dict get $settings CORE_UTILIZATION]"
set aspect [expr {$core_height / $core_width}]
report_check [expr {abs($aspect - $target_aspect) < 0.002}] [format "core %.2f x %.2f um, aspect %.4f" $core_width $core_height $aspect]
set die_aspect [expr {double([$die dy]) / [$die dx]}]
report_check [expr {abs($die_aspect - $target_aspect) < 0.002}] [format "die %.2f x %.2f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $die_aspect]

# Find the macros by master and hierarchical name
set geometry_rams {}
set tables {}
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $geometry_master && [regexp {^g_layer\[(\d+)\]\.u_geometry\.} [plain_name $inst] -> lane]} {
        dict set geometry_rams $lane $inst
    } elseif {$master eq $table_master && [string match u_table_front.* [plain_name $inst]]} {
        lappend tables $inst
    } elseif {[[$inst getMaster] isBlock]} {
        lappend others $inst
    }
}
set lanes [lsort -integer [dict keys $geometry_rams]]
report_check [expr {$lanes eq $expected_lanes}] "geometry SRAMs found for lanes {$lanes}, NUM_LAYERS $layer_count"
report_check [expr {[llength $tables] == 2}] "[llength $tables] table SRAMs found"
report_check [expr {[llength $others] == 0}] "no other macro ([llength $others])"
set sram_count [expr {[dict size $geometry_rams] + [llength $tables] + [llength $others]}]
report_check [expr {$sram_count == $layer_count + 2}] \
    "$sram_count SRAMs, two tables and one geometry SRAM for each of $layer_count layers in $pair_count pairs"

# Side of a macro's signal pins: the edge that its clock pin lies on
proc pin_edge {inst} {
    set box [[$inst findITerm A_CLK] getBBox]
    set outline [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($centre - [$outline yMin]) < abs($centre - [$outline yMax])} {
        return bottom
    }
    return top
}

# Macro placement rules: fixed, on the grid, never turned by 90 degrees
set grid [expr {round([$tech getManufacturingGrid])}]
foreach inst [concat [dict values $geometry_rams] $tables $others] {
    set box [$inst getBBox]
    set name [plain_name $inst]
    report_check [expr {[$inst getOrient] in {R0 MX MY R180}}] "$name orientation [$inst getOrient] is not turned by 90 degrees"
    report_check [expr {[$inst isFixed]}] "$name is fixed ([$inst getPlacementStatus])"
    report_check [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name lies on the manufacturing grid"
    report_check [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
        "$name lies inside the core"
}

# Geometry column: one x, centred, lanes in order from the north, face-to-face pairs with pins into the channel
if {$lanes eq $expected_lanes} {
    set column_x [[[dict get $geometry_rams 0] getBBox] xMin]
    set column_x1 [[[dict get $geometry_rams 0] getBBox] xMax]
    set same_x 1
    foreach lane $lanes {
        if {[[[dict get $geometry_rams $lane] getBBox] xMin] != $column_x} {
            set same_x 0
        }
    }
    report_check $same_x "geometry SRAMs stand in one column"
    set offset [um [expr {($column_x + $column_x1) / 2 - ([$core xMin] + [$core xMax]) / 2}]]
    report_check [expr {abs($offset) <= 0.48}] [format "column centred in x (offset %.2f um)" $offset]
    set ordered 1
    for {set lane 1} {$lane < $layer_count} {incr lane} {
        if {[[[dict get $geometry_rams $lane] getBBox] yMax] > [[[dict get $geometry_rams [expr {$lane - 1}]] getBBox] yMin]} {
            set ordered 0
        }
    }
    report_check $ordered "lanes 0 to [expr {$layer_count - 1}] run from north to south"
    for {set pair 0} {$pair < $pair_count} {incr pair} {
        set upper [dict get $geometry_rams [expr {2 * $pair}]]
        set lower [dict get $geometry_rams [expr {2 * $pair + 1}]]
        report_check [expr {[$upper getOrient] eq "R0" && [pin_edge $upper] eq "bottom"}] \
            "upper SRAM of pair $pair is R0 with pins down ([$upper getOrient], pins [pin_edge $upper])"
        report_check [expr {[$lower getOrient] eq "MX" && [pin_edge $lower] eq "top"}] \
            "lower SRAM of pair $pair is MX with pins up ([$lower getOrient], pins [pin_edge $lower])"
        set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
        report_check [expr {abs($channel - [dict get $figures channel_um]) < 4.0}] \
            [format "pair %d channel %.2f um against the derived %.2f um" $pair $channel [dict get $figures channel_um]]
    }

    # Hard blockage over each gap between back to back pairs
    for {set pair 1} {$pair < $pair_count} {incr pair} {
        set above [[dict get $geometry_rams [expr {2 * $pair - 1}]] getBBox]
        set below [[dict get $geometry_rams [expr {2 * $pair}]] getBBox]
        set gap [um [expr {[$above yMin] - [$below yMax]}]]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMin] <= $column_x && [$box xMax] >= $column_x1
                && [$box yMin] <= [$below yMax] && [$box yMax] >= [$above yMin]} {
                set covered 1
            }
        }
        report_check [expr {abs($gap - [dict get $settings PAIR_GAP]) < 0.01}] [format "gap above pair %d is %.2f um" $pair $gap]
        report_check $covered "gap above pair $pair lies under a hard placement blockage"
    }
}

# Tables: side by side in the south band, pins facing south
if {[llength $tables] == 2} {
    lassign $tables first second
    report_check [expr {[[$first getBBox] yMin] == [[$second getBBox] yMin]}] "tables stand side by side"
    foreach table $tables {
        report_check [expr {[pin_edge $table] eq "bottom"}] "[plain_name $table] has its pins facing south"
        set southmost [expr {$layer_count - 1}]
        if {[dict exists $geometry_rams $southmost]} {
            report_check [expr {[[$table getBBox] yMax] <= [[[dict get $geometry_rams $southmost] getBBox] yMin]}] \
                "[plain_name $table] lies south of the geometry column"
        }
    }
}

# Lane regions: present, each holding its own lane only, and at most 65% full
set max_density [dict get $settings REGION_MAX_DENSITY]
for {set lane 0} {$lane < $layer_count} {incr lane} {
    set group [$block findGroup lane_$lane]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
        report_check 0 "region lane_$lane exists"
        continue
    }
    set region_area 0.0
    foreach box [[$group getRegion] getBoundaries] {
        set region_area [expr {$region_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set group_area 0.0
    set lanes_in_group {}
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set group_area [expr {$group_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[regexp {^g_layer\[(\d+)\]} [plain_name $inst] -> member]} {
            dict set lanes_in_group $member 1
        }
    }
    set density [expr {$group_area / $region_area}]
    report_check [expr {[lsort -integer [dict keys $lanes_in_group]] eq [list $lane]}] \
        "region lane_$lane holds lanes [lsort -integer [dict keys $lanes_in_group]]"
    report_check [expr {$density <= $max_density && $max_density <= 0.65}] \
        [format "region lane_%d is %.1f%% full (at most %.0f%%)" $lane [expr {100 * $density}] [expr {100 * $max_density}]]
}

# Corridors beside the column, free of cells
set corridors 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || ![info exists column_x]} {
        continue
    }
    if {[um [$box getDY]] >= 0.99 * [dict get $figures lanes_um] && ([$box xMax] <= $column_x || [$box xMin] >= $column_x1)} {
        incr corridors
        set inside 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
                incr inside
            }
        }
        report_check [expr {$inside == 0}] [format "corridor at x %.2f to %.2f um holds %d cells" [um [$box xMin]] [um [$box xMax]] $inside]
    }
}
report_check [expr {$corridors == 2}] "$corridors Metal4 corridors beside the column"

# Pins: side and layer by interface, and the share mirror
proc expected_side {name} {
    switch -glob -- $name {
        shw_* { return west }
        she_* { return east }
        req_* - ans_* { return north }
        default { return south }
    }
}
set pin_y {}
set wrong_side {}
set wrong_layer {}
set unplaced {}
set supply_layers_seen {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend unplaced $name
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                dict set supply_layers_seen [[$box getTechLayer] getName] 1
            }
        }
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    if {$side ne [expected_side $name]} {
        lappend wrong_side "$name ($side)"
    }
    set layer_wanted [expr {$side in {west east} ? "Metal3" : "Metal4"}]
    if {$layer ne $layer_wanted} {
        lappend wrong_layer "$name ($layer)"
    }
    dict set pin_y $name $centre_y
    dict set pin_x $name $centre_x
}
report_check [expr {[llength $unplaced] == 0}] "every port has a pin ([llength $unplaced] without: [lrange $unplaced 0 4])"
report_check [expr {[llength $wrong_side] == 0}] "every pin on its interface's edge ([llength $wrong_side] off: [lrange $wrong_side 0 4])"
report_check [expr {[llength $wrong_layer] == 0}] "side pins on Metal3, north and south pins on Metal4 ([llength $wrong_layer] off: [lrange $wrong_layer 0 4])"
set mirrored 0
set unmatched {}
dict for {name y} $pin_y {
    if {![string match shw_* $name]} {
        continue
    }
    set twin [string map {shw_out_ she_in_ shw_in_ she_out_} $name]
    if {![dict exists $pin_y $twin] || [dict get $pin_y $twin] != $y} {
        lappend unmatched $name
    } else {
        incr mirrored
    }
}
report_check [expr {$mirrored == 112 && [llength $unmatched] == 0}] \
    "share pins mirrored: $mirrored twins at equal height, [llength $unmatched] not ([lrange $unmatched 0 3])"
set share_top 0
dict for {name y} $pin_y {
    if {[string match sh?_* $name]} {
        set share_top [expr {max($share_top, $y)}]
    }
}
report_check [expr {[um [expr {$share_top - [$core yMin]}]] <= [dict get $figures south_um]}] \
    [format "share pins lie in the south band (highest at %.2f um)" [um $share_top]]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach clock {clk aclk} {
    if {[dict exists $pin_x $clock]} {
        set offset [um [expr {[dict get $pin_x $clock] - $centre}]]
        report_check [expr {abs($offset) <= 10.0}] [format "%s pin at the south centre (offset %.2f um)" $clock $offset]
    } else {
        report_check 0 "$clock pin present"
    }
}

# Routing layers: the flow's limits, signal pins, and the grid's layers
report_check [expr {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5" && [dict get $settings MIN_ROUTING_LAYER] in $signal_layers}] \
    "the flow routes signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
report_check [expr {[dict get $settings SUPPLY_LAYERS] eq $supply_layers}] "the flow's supply layers are [dict get $settings SUPPLY_LAYERS]"
set grid_layers {}
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                if {[[$via getTopLayer] getName] eq "TopMetal2"} {
                    incr top_metal2
                }
                continue
            }
            set layer [[$shape getTechLayer] getName]
            dict set grid_layers $layer 1
            if {$layer eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
report_check [expr {[lsort [dict keys $grid_layers]] eq [lsort $supply_layers]}] "grid straps on [lsort [dict keys $grid_layers]]"
report_check [expr {[dict keys $supply_layers_seen] eq {TopMetal1}}] "supply pins on [dict keys $supply_layers_seen]"
report_check [expr {$top_metal2 == 0}] "nothing on TopMetal2 ($top_metal2 shapes)"

# Scan: eight chains configured, every flop a scan flop
set scan_flops 0
set plain_flops 0
foreach pair [dict get $settings SCAN_FLOP_MAP] {
    lassign [split $pair :] plain scan
    dict set scan_of $plain $scan
    dict set is_scan $scan 1
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_of $master]} {
        incr plain_flops
    } elseif {[dict exists $is_scan $master]} {
        incr scan_flops
    }
}
report_check [expr {[dict get $settings SCAN_CHAINS] == $target_chains}] "the flow asks for [dict get $settings SCAN_CHAINS] scan chains"
report_check [expr {[dict get $scan_config max_chains] == $target_chains}] "the scan step configured [dict get $scan_config max_chains] chains"
report_check [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops flops without scan"

puts "$checks checks, [expr {$checks - $failures}] passed, $failures failed"
if {$failures > 0} {
    puts "FLOORPLAN CHECK FAILED"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
