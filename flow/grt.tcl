# Global route
source flow/common.tcl

read_stage cts
set block [ord::get_db_block]
set_routing_rules
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
source flow/estimate_rc.tcl

# Release the placement regions. Every cell is placed by now, and the antenna repair legalizes its diodes with the
# legalizer's default reach, inside which a diode in a lane channel finds no row outside the lane regions
# (DPL-0036 on 16 diodes).
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Put a diode beside every SRAM input and beside every gate that an SRAM output drives.
# The SRAM abstract has no antenna values, so check_antennas cannot see the wires that end on its pins.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set diode_loads [dict create]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set targets {}
        if {[$iterm isInputSignal]} {
            lappend targets $iterm
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend targets $load
                }
            }
        }
        foreach target $targets {
            lassign [$target getAvgXY] found x y
            if {!$found} {
                lassign [[$target getInst] getLocation] x y
            }
            set inst [odb::dbInst_create $block $diode "antenna_$diodes"]
            if {![[[$target getInst] getMaster] isBlock]} {
                dict set diode_loads [$inst getName] [[$target getInst] getName]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            incr diodes
        }
    }
}
puts "\[flow\] placed $diodes diodes at SRAM pins and SRAM loads"
global_connect
adopt_region_cells
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose

# Route globally with the layer adjustments that keep Metal2 and Metal3 clear for the detailed router
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_METAL5)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
global_route -congestion_report_file [file join $build grt_congestion.rpt] -verbose

# Repair antennas on the global routes
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

# Repair what the routed wires changed. The SDC is read once the wires are estimated, since its port budgets take as
# reference the register nearest the mean clock arrival when it is read.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -skip_pin_swap -repair_tns 100
# No chains of repair buffers are removed here, unlike after the tree: once the nets are routed globally, removing a
# buffer destroys a net that the global router still holds, and the router crashes in GlobalRouter::removeNet.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20

# Move each diode back beside its gate, which repair may have moved or removed, then legalize and route what
# moved. A diode left behind lengthens an SRAM output's wire past the pin's capacitance limit.
global_route -start_incremental
dict for {name load_name} $diode_loads {
    set inst [$block findInst $name]
    set load [$block findInst $load_name]
    set net [[$inst findITerm A] getNet]
    if {$load eq "NULL" || $net eq "NULL" || [lsearch -exact [lmap iterm [$net getITerms] {$iterm getInst}] $load] < 0} {
        lassign [$inst getLocation] x y
        set nearest ""
        foreach iterm [$net getITerms] {
            set candidate [$iterm getInst]
            if {![$iterm isInputSignal] || [$candidate getMaster] eq $diode || [[$candidate getMaster] isBlock]} {
                continue
            }
            lassign [$candidate getLocation] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $candidate
                set nearest_distance $distance
            }
        }
        set load $nearest
    }
    if {$load ne ""} {
        $inst setLocation {*}[$load getLocation]
    }
}
adopt_region_cells
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $build grt_congestion_final.rpt]

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_stage grt
