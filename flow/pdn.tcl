# Power grid
source flow/common.tcl

read_stage scan
set block [ord::get_db_block]

# Connect every cell and SRAM supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from Metal1 rails and TopMetal1 straps, which are the block's supply pins.
# Metal5 gets no core straps, because it is the only signal layer that crosses the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the Metal4 supply pins of each SRAM with Metal5 straps, tied to the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -voltage_domains CORE -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 18.0 -pitch 40.0 -offset 9.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Stop on any supply pin left off its net, or any grid that does not reach every pin
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "\[pdn\] unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    utl::error FLW 40 "$unconnected supply pins are not connected"
}
puts "\[pdn\] every supply pin is on its net"
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $build pdn_$net.rpt]
}

# Count the Metal4 to Metal5 vias that land on each SRAM supply pin
set vias {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend vias [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set outline [$inst getBBox]
    set inside {}
    foreach entry $vias {
        lassign $entry via_net x0 y0 x1 y1
        if {$x0 >= [$outline xMin] && $x1 <= [$outline xMax] && $y0 >= [$outline yMin] && $y1 <= [$outline yMax]} {
            lappend inside $entry
        }
    }
    set counts {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [[$iterm getNet] getName]
        dict set counts $pin 0
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            foreach entry $inside {
                lassign $entry via_net x0 y0 x1 y1
                if {$via_net eq $net && $x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                    dict incr counts $pin
                }
            }
        }
    }
    puts "\[pdn\] [string map {\\ {}} [$inst getName]]: vias on its supply pins $counts"
    dict for {pin count} $counts {
        if {$count == 0} {
            utl::error FLW 41 "supply pin $pin of [$inst getName] has no via from the Metal5 straps"
        }
    }
}

write_stage pdn
