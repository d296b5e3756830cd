# Detailed route
source flow/common.tcl

read_stage grt
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_rules

# Route on the global routes of the previous stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
detailed_route \
    -output_drc [file join $build route_drc.rpt] \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -verbose 1

# Repair the antennas that the detailed routes break, then route the diodes in. A rerouted net can break the rule
# again, so repeat for a few rounds.
set antennas [check_antennas -report_file [file join $build route_antenna.rpt]]
for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
    repair_antennas -iterations 1 -ratio_margin 10
    detailed_route \
        -output_drc [file join $build route_drc.rpt] \
        -droute_end_iter $::env(DRT_END_ITERATION) \
        -verbose 1
    set antennas [check_antennas -report_file [file join $build route_antenna.rpt]]
    puts "\[flow\] antenna round $round done, $antennas nets left"
}

write_stage route
