# Floorplan
source flow/common.tcl

read_kit
read_verilog [file join $build synth.v]
link_design $top
read_constraints $::env(SDC_FUNC)
check_constrained

set block [ord::get_db_block]
set db [ord::get_db]
set dbu_per_um [$block getDbUnitsPerMicron]

# Return an instance name without the escapes that the netlist reader puts before brackets
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Return a master's area in um2
proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Tell whether a name starts with one of the prefixes
proc has_prefix {name prefixes} {
    foreach prefix $prefixes {
        if {[string equal -length [string length $prefix] $prefix $name]} {
            return 1
        }
    }
    return 0
}

# Find the macros by master and hierarchical name
set geometry_master RM_IHPSG13_1P_256x64_c2_bm_bist
set table_master RM_IHPSG13_1P_256x16_c2_bm_bist
set geometry_rams {}
set bend_ram ""
set cot_ram ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [plain_name $inst]
    if {$master eq $geometry_master && [regexp {^g_layer\[(\d+)\]\.u_geometry\.} $name -> lane]} {
        dict set geometry_rams $lane $inst
    } elseif {$master eq $table_master && [string match u_table_front.u_bend_ram.* $name]} {
        set bend_ram $inst
    } elseif {$master eq $table_master && [string match u_table_front.u_cot_ram.* $name]} {
        set cot_ram $inst
    } elseif {[[$inst getMaster] isBlock]} {
        utl::error FLW 10 "macro $name ($master) has no place in the floorplan"
    }
}
set lanes [lsort -integer [dict keys $geometry_rams]]
set lane_count [llength $lanes]
set expected {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend expected $lane
}
if {$lane_count < 2 || $lane_count % 2 != 0 || $lanes ne $expected} {
    utl::error FLW 11 "expected an even number of geometry SRAMs, found lanes {$lanes}"
}
if {$bend_ram eq "" || $cot_ram eq ""} {
    utl::error FLW 12 "bend or cot-theta table SRAM not found"
}
set pair_count [expr {$lane_count / 2}]
puts "\[floorplan\] geometry SRAMs for lanes $lanes, tables [plain_name $bend_ram] and [plain_name $cot_ram]"

# Group the cells by lane, the north band, and the south band for the rest
set north_prefixes {u_collector. u_scoreboard.}
foreach lane $lanes {
    dict set lane_prefixes $lane [list g_layer\[$lane\].]
}

# Sum cell area and the area that scan replacement will add
set scan_delta {}
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    set plain_master [$db findMaster $plain]
    set scan_master [$db findMaster $scan]
    dict set scan_delta $plain [expr {[master_area $scan_master] - [master_area $plain_master]}]
}
set groups [concat [lmap lane $lanes {string cat lane_$lane}] north south]
foreach group $groups {
    dict set cell_area $group 0.0
    dict set scan_area $group 0.0
    dict set members $group {}
}
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [plain_name $inst]
    set group south
    if {[has_prefix $name $north_prefixes]} {
        set group north
    }
    dict for {lane prefixes} $lane_prefixes {
        if {[has_prefix $name $prefixes]} {
            set group lane_$lane
        }
    }
    dict lappend members $group $inst
    dict set cell_area $group [expr {[dict get $cell_area $group] + [master_area $master]}]
    if {[dict exists $scan_delta [$master getName]]} {
        dict set scan_area $group [expr {[dict get $scan_area $group] + [dict get $scan_delta [$master getName]]}]
        incr flop_count
    }
}
set allowance $::env(TREE_REPAIR_ALLOWANCE)
foreach group $groups {
    dict set planned $group [expr {([dict get $cell_area $group] + [dict get $scan_area $group]) * (1.0 + $allowance)}]
}
set synth_area [tcl::mathop::+ {*}[dict values $cell_area]]
set scan_total [tcl::mathop::+ {*}[dict values $scan_area]]
set planned_total [tcl::mathop::+ {*}[dict values $planned]]
puts [format "\[floorplan\] synthesized cell area %.0f um2, %d flops" $synth_area $flop_count]
puts [format "\[floorplan\] scan replacement adds %.0f um2, tree and repair %.0f%%" $scan_total [expr {100 * $allowance}]]
puts [format "\[floorplan\] planned cell area %.0f um2, macros %.0f um2" $planned_total $macro_area]

# Derive the outline from the planned area at the target utilization and an aspect of 1.5. The core is a whole
# number of 10.08 x 15.12 um steps, which are whole sites and rows in the ratio 1.5, with one step of margin on each
# side, so the die keeps the aspect too.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set step_x [dbu 10.08]
set step_y [dbu 15.12]
if {$step_x % $site_width != 0 || $step_y % $row_height != 0} {
    utl::error FLW 19 "the outline step is off the site grid"
}
set target $::env(CORE_UTILIZATION)
set core_area_needed [expr {($planned_total + $macro_area) / $target}]
set steps [expr {int(ceil(sqrt($core_area_needed / 1.5) / [um $step_x]))}]
set core_width [expr {$steps * $step_x}]
set core_height [expr {$steps * $step_y}]
set best_utilization [expr {($planned_total + $macro_area) / ([um $core_width] * [um $core_height])}]
set core_x0 $step_x
set core_y0 $step_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $step_x}]
set die_y1 [expr {$core_y1 + $step_y}]
puts [format "\[floorplan\] core %.2f x %.2f um (aspect %.3f), die %.2f x %.2f um, %.0f um2" \
    [um $core_width] [um $core_height] [expr {double($core_height) / $core_width}] [um $die_x1] [um $die_y1] \
    [expr {[um $die_x1] * [um $die_y1]}]]
puts [format "\[floorplan\] planned utilization %.2f%% against %.0f%%" [expr {100 * $best_utilization}] [expr {100 * $target}]]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 [um $die_x1] [um $die_y1]] \
    -core_area [list [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Derive the bands. Each band holds its own cells at the density of the whole core outside the macros.
set geometry_inst [dict get $geometry_rams [lindex $lanes 0]]
set ram_width [[$geometry_inst getMaster] getWidth]
set ram_height [[$geometry_inst getMaster] getHeight]
set table_width [[$bend_ram getMaster] getWidth]
set table_height [[$bend_ram getMaster] getHeight]
set halo [dbu $::env(MACRO_HALO)]
set gap [dbu $::env(PAIR_GAP)]
set corridor [dbu $::env(CORRIDOR_WIDTH)]
set free_area [expr {[um $core_width] * [um $core_height] - $macro_area}]
set density [expr {$planned_total / $free_area}]
set north_height [expr {[dict get $planned north] / $density / [um $core_width]}]
set table_band [expr {2.0 * [um $table_width] * ([um $table_height] + [um $gap])}]
# The south band holds its cells denser than the average, at SOUTH_BAND_DENSITY, and leaves the difference to the
# lane channels. Its units are mostly queues and sorter entries, which place densely, while each lane's arithmetic
# must sit in its half channel and the strips beside it.
set south_density $::env(SOUTH_BAND_DENSITY)
set south_height [expr {([dict get $planned south] / $south_density + $table_band) / [um $core_width]}]
set lanes_height [expr {[um $core_height] - $north_height - $south_height}]
set channel [expr {($lanes_height - ($pair_count - 1) * [um $gap]) / $pair_count - 2 * [um $ram_height]}]

# Snap the north band and the channel to rows
set north_dbu [expr {int(ceil([dbu $north_height] / double($row_height))) * $row_height}]
set channel_dbu [expr {int(floor([dbu $channel] / double($row_height))) * $row_height}]
if {$channel_dbu < 10 * $row_height} {
    utl::error FLW 13 [format "channel of %.1f um is too small" [um $channel_dbu]]
}
set pair_height [expr {2 * $ram_height + $channel_dbu}]
set lanes_dbu [expr {$pair_count * $pair_height + ($pair_count - 1) * $gap}]
set south_dbu [expr {$core_height - $north_dbu - $lanes_dbu}]
puts [format "\[floorplan\] average cell density outside the macros %.1f%%, south band %.1f%%" [expr {100 * $density}] \
    [expr {100 * $south_density}]]
puts [format "\[floorplan\] bands from the south: south %.2f um, lanes %.2f um, north %.2f um" \
    [um $south_dbu] [um $lanes_dbu] [um $north_dbu]]
puts [format "\[floorplan\] lane pair height %.2f um, channel c = %.2f um, pair gap %.2f um" \
    [um $pair_height] [um $channel_dbu] [um $gap]]

# Snap an x coordinate to the site grid of the core
proc snap_site {x} {
    set origin $::core_x0
    return [expr {$origin + int(round(($x - $origin) / double($::site_width))) * $::site_width}]
}

# Place a macro and fix it
proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "\[floorplan\] %s at (%.2f, %.2f) %s" [plain_name $inst] [um $x] [um $y] $orient]
}

# Place the geometry SRAMs in one column, lanes 0 and 1 the northmost pair, pins facing the channel
set column_x0 [snap_site [expr {$core_x0 + ($core_width - $ram_width) / 2}]]
set column_x1 [expr {$column_x0 + $ram_width}]
set lanes_top [expr {$core_y1 - $north_dbu}]
set lanes_bottom [expr {$lanes_top - $lanes_dbu}]
for {set pair 0} {$pair < $pair_count} {incr pair} {
    set pair_top [expr {$lanes_top - $pair * ($pair_height + $gap)}]
    set pair_bottom [expr {$pair_top - $pair_height}]
    dict set pair_span $pair [list $pair_bottom $pair_top]
    place_fixed [dict get $geometry_rams [expr {2 * $pair}]] $column_x0 [expr {$pair_top - $ram_height}] R0
    place_fixed [dict get $geometry_rams [expr {2 * $pair + 1}]] $column_x0 $pair_bottom MX
}

# Place the two tables side by side in the south band, pins facing south towards the ingest and sorter
set table_y [expr {$lanes_bottom - $gap - $table_height}]
set table_x0 [snap_site [expr {$core_x0 + $core_width / 2 - $table_width - $halo}]]
set table_x1 [expr {$table_x0 + 2 * $table_width + 2 * $halo}]
place_fixed $bend_ram $table_x0 $table_y R0
place_fixed $cot_ram [expr {$table_x1 - $table_width}] $table_y R0

# Cut rows under the macros and their halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Add a hard placement blockage
proc block_placement {x0 y0 x1 y1 what} {
    set blockage [odb::dbBlockage_create $::block $x0 $y0 $x1 $y1]
    puts [format "\[floorplan\] placement blockage (%.2f %.2f) (%.2f %.2f), %s" [um $x0] [um $y0] [um $x1] [um $y1] $what]
    return $blockage
}

# Block the gaps between back to back pairs, and between the tables and the lowest pair, where rows
# would run between two macros
for {set pair 1} {$pair < $pair_count} {incr pair} {
    set upper_bottom [lindex [dict get $pair_span [expr {$pair - 1}]] 0]
    block_placement [expr {$column_x0 - $halo}] [expr {$upper_bottom - $gap}] [expr {$column_x1 + $halo}] $upper_bottom \
        "gap above pair $pair"
}
block_placement [expr {$table_x0 - $halo}] [expr {$table_y + $table_height}] [expr {$table_x1 + $halo}] $lanes_bottom \
    "gap above the tables"

# Keep Metal4 corridors free of cell pins beside the column for the vertical buses
set west_corridor [list [expr {$column_x0 - $halo - $corridor}] $lanes_bottom [expr {$column_x0 - $halo}] $lanes_top]
set east_corridor [list [expr {$column_x1 + $halo}] $lanes_bottom [expr {$column_x1 + $halo + $corridor}] $lanes_top]
block_placement {*}$west_corridor "west corridor, seed broadcast and table write bus"
block_placement {*}$east_corridor "east corridor, request stages and retire word"

# Snap a y coordinate to a row boundary of the core
proc snap_row {y direction} {
    set rows [expr {double($y - $::core_y0) / $::row_height}]
    set rows [expr {$direction eq "up" ? int(ceil($rows)) : int(floor($rows))}]
    return [expr {$::core_y0 + $rows * $::row_height}]
}

# Return the side of a placed macro that faces its signal pins, from the pins' mean position in the die
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 20 "[plain_name $inst] has no signal pins"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distances [list \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Confine each lane's cells to its SRAM's half of the pair, beside the SRAM's pin edge. The lane's logic, its
# lookup and its union meet the SRAM at that edge, and a region over the whole pair lets the placer spread a lane
# across both SRAMs. Each region holds the strips west and east of the column and the column itself over the half
# pair, and leaves out the corridors. The global placer treats the region as a fence and fills the parts of its
# bounding box that have no rows or lie outside its boxes with fixed dummies. Rows under the SRAM and its halo are
# cut, so the dummies already stand for the SRAM, which stays out of the group: counted again as a fixed member,
# it overfilled lane 0's region (140%, GPL-0301).
for {set pair 0} {$pair < $pair_count} {incr pair} {
    lassign [dict get $pair_span $pair] pair_bottom pair_top
    set channel_y0 [snap_row [expr {$pair_bottom + $ram_height + $halo}] up]
    set channel_y1 [snap_row [expr {$pair_top - $ram_height - $halo}] down]
    set middle [snap_row [expr {($pair_bottom + $pair_top) / 2}] down]
    puts [format "\[floorplan\] pair %d channel (%.2f %.2f), split at %.2f" $pair [um $channel_y0] [um $channel_y1] [um $middle]]
    foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set ram [dict get $geometry_rams $lane]
        set ram_box [$ram getBBox]
        set side [pin_side $ram]

        # Take the half of the pair that the pins face
        if {$side eq "south" && [$ram_box yMin] > $middle} {
            set y0 $middle
            set y1 [snap_row $pair_top up]
            set lane_channel [list $middle $channel_y1]
        } elseif {$side eq "north" && [$ram_box yMax] < $middle} {
            set y0 [snap_row $pair_bottom down]
            set y1 $middle
            set lane_channel [list $channel_y0 $middle]
        } else {
            utl::error FLW 21 "[plain_name $ram] has its pins on the $side side, away from the channel"
        }
        set name lane_$lane
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $core_x0 $y0 [lindex $west_corridor 0] $y1
        odb::dbBox_create $region [lindex $east_corridor 2] $y0 $core_x1 $y1
        odb::dbBox_create $region [expr {$column_x0 - $halo}] $y0 [expr {$column_x1 + $halo}] $y1
        set group [odb::dbGroup_create $region $name]
        foreach inst [dict get $members $name] {
            $group addInst $inst
        }


        # Count the region's free area without the SRAM and its halo
        set region_area [expr {-([um [$ram_box getDX]] + 2 * [um $halo]) * ([um [$ram_box getDY]] + [um $halo])}]
        foreach box [$region getBoundaries] {
            set region_area [expr {$region_area + [um [$box getDX]] * [um [$box getDY]]}]
        }
        set region_density [expr {[dict get $planned $name] / $region_area}]
        puts [format "\[floorplan\] region %s: pins face %s, rows (%.2f %.2f), %d cells, %.0f um2 planned in %.0f um2, %.1f%%" \
            $name $side [um $y0] [um $y1] [llength [dict get $members $name]] [dict get $planned $name] $region_area \
            [expr {100 * $region_density}]]
        if {$region_density > $::env(REGION_MAX_DENSITY)} {
            utl::error FLW 14 [format "region %s would be %.1f%% full" $name [expr {100 * $region_density}]]
        }
    }
}

# Hold the collector and the scoreboard in the north band, beside the request and answer pins. Left free, global
# placement spreads the scoreboard over the lane channels and the south band, and the lanes lose their channels to
# it. The global placer treats a region as a fence, so the whole units join it, gates too. The retire word, its
# second word, the entry count and the gates that ret_ready reaches stay free, since ret_ready comes from the
# south edge 3.2 ns into the cycle and must only reach registers beside it.
set north_free {u_scoreboard.ret_* u_scoreboard.skid_* u_scoreboard.occupancy* u_scoreboard.scoreboard_full*}
set retire_cone {}
set frontier [list [[$block findBTerm ret_ready] getNet]]
while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [plain_name $inst]
        if {![$iterm isInputSignal] || ![string match u_scoreboard.* $name] || [dict exists $retire_cone $name]} {
            continue
        }
        dict set retire_cone $name 1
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
set north_y0 [expr {$lanes_top + $halo}]
set region [odb::dbRegion_create $block north]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $core_x0 $north_y0 $core_x1 $core_y1
set group [odb::dbGroup_create $region north]
set north_cells 0
set north_area 0.0
set free_cells 0
foreach inst [dict get $members north] {
    set name [plain_name $inst]
    set free [dict exists $retire_cone $name]
    foreach pattern $north_free {
        if {[string match $pattern $name]} {
            set free 1
        }
    }
    if {$free} {
        incr free_cells
        continue
    }
    $group addInst $inst
    incr north_cells
    set north_area [expr {$north_area + [master_area [$inst getMaster]]}]
}
set north_box_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $north_y0}]]}]
puts [format "\[floorplan\] region north: rows (%.2f %.2f), %d cells, %.0f um2 synthesized in %.0f um2, band planned %.0f um2, %.1f%%; %d retire cells left free" \
    [um $north_y0] [um $core_y1] $north_cells $north_area $north_box_area [dict get $planned north] \
    [expr {100 * [dict get $planned north] / $north_box_area}] $free_cells]

# Check that every macro lies inside the core, on the manufacturing grid, unrotated and clear of the others
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [plain_name $inst]
    if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
        utl::error FLW 15 "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        utl::error FLW 16 "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        utl::error FLW 17 "$name is rotated ([$inst getOrient])"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 18 "$name overlaps [plain_name $other]"
        }
    }
}
puts "\[floorplan\] [llength $macros] macros placed legally"

source flow/pins.tcl

# Record the derived figures for the floorplan check
set file [open [file join $build floorplan.json] w]
puts $file "{"
puts $file [format {  "synth_area_um2": %.1f, "scan_area_um2": %.1f, "planned_area_um2": %.1f, "macro_area_um2": %.1f,} \
    $synth_area $scan_total $planned_total $macro_area]
puts $file [format {  "planned_utilization": %.4f, "core_width_um": %.2f, "core_height_um": %.2f,} \
    $best_utilization [um $core_width] [um $core_height]]
puts $file [format {  "south_um": %.2f, "lanes_um": %.2f, "north_um": %.2f, "channel_um": %.2f, "pair_gap_um": %.2f} \
    [um $south_dbu] [um $lanes_dbu] [um $north_dbu] [um $channel_dbu] [um $gap]]
puts $file "}"
close $file

write_stage floorplan
