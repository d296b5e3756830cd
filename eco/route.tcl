# ECO routing
source flow/common.tcl

read_stage import
set_routing_rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set block [ord::get_db_block]

# Take the wires off every signal net. An incremental route of the 5,675 nets that the import touched left about
# 600 Metal4 shorts against the supply vias in the scoreboard's band after 17 router iterations (record e1), since
# the new cones crowd a band whose released wires the router kept in place. Routing every net again from a fresh
# global route spreads them as the flow's own route stage does.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "\[eco\] took the wires off $destroyed signal nets"

# Route globally with the flow's layer adjustments
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_METAL5)
global_route -congestion_report_file [file join $build route_congestion.rpt] -verbose

# Route in detail, then repair the antennas that the new wires break and route the diodes in
set drc_report [file join $build route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
set antenna_report [file join $build route_antenna.rpt]
set antennas [check_antennas -report_file $antenna_report]
for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
    repair_antennas -iterations 1 -ratio_margin 10
    detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
    set antennas [check_antennas -report_file $antenna_report]
    puts "\[eco\] antenna round $round done, $antennas nets left"
}

# Stop on a net left open or a violation left in the router's report
set left 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
        incr left
    }
}
if {$left > 0} {
    utl::error ECO 3 "$left nets are still unrouted"
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$violations > 0} {
    utl::error ECO 4 "detailed routing left $violations violations in $drc_report"
}
puts "\[eco\] every net routed, no violation left, $antennas nets break antenna rules"

write_stage route
