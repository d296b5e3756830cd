# Placement reports
source flow/common.tcl

read_stage stitch
set block [ord::get_db_block]
read_constraints $::env(SDC_FUNC)
set_routing_rules
estimate_parasitics -placement

# Write the output of a script to a report in the build folder
proc write_report {name script} {
    set path [file join $::build $name]
    utl::redirectFileBegin $path
    uplevel 1 $script
    utl::redirectFileEnd
    puts "\[report\] wrote $path"
}

# Report timing at the slow corner, with the derates and uncertainty of the SDC
write_report place_timing.rpt {
    report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set setup_wns [sta::worst_slack -corner slow -max]
set hold_wns [sta::worst_slack -corner slow -min]
set setup_tns [sta::total_negative_slack -corner slow -max]
set fast_hold_wns [sta::worst_slack -corner fast -min]
puts [format "\[report\] slow corner: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns; fast corner hold WNS %.3f ns" \
    $setup_wns $setup_tns $hold_wns $fast_hold_wns]

# Report area and utilization
write_report place_area.rpt {
    report_design_area
}
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
puts [format "\[report\] %d cells, %.0f um2 of cells and %.0f um2 of macros, utilization %.2f%%" \
    $cells $cell_area $macro_area $utilization]

# Estimate congestion by global routing that may overflow
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_METAL5)
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file [file join $build place_congestion.rpt] -verbose
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> usage max_h max_v overflow]} {
    utl::error FLW 50 "no overflow total in the global route report"
}
puts [format "\[report\] global route: usage %.2f%%, overflow %d (largest %d horizontal, %d vertical)" \
    $usage $overflow $max_h $max_v]

# Write the summary for the run table
set file [open [file join $build place_summary.txt] w]
puts $file [format "setup_wns_ns %.3f" $setup_wns]
puts $file [format "setup_tns_ns %.3f" $setup_tns]
puts $file [format "hold_wns_ns %.3f" $hold_wns]
puts $file [format "fast_hold_wns_ns %.3f" $fast_hold_wns]
puts $file [format "cells %d" $cells]
puts $file [format "cell_area_um2 %.0f" $cell_area]
puts $file [format "utilization_pct %.2f" $utilization]
puts $file [format "overflow %d" $overflow]
close $file

# Draw the cells, macros, regions and blockages, without wires and supply straps
set options {}
foreach {control value} {Layers/* false Nets/Power false Nets/Ground false Tracks/Pref false Misc/Regions true} {
    lappend options -display_option [list $control $value]
}
save_image -resolution 2.0 {*}$options [file join $build placed.png]
puts "\[report\] wrote [file join $build placed.png]"
