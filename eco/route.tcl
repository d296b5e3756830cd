# ECO routing of the changed nets
source flow/common.tcl

read_stage import
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set block [ord::get_db_block]

# Read the nets whose pins the import changed
set report [file join $build import_report.txt]
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set start [lsearch -regexp $lines {^\[nets touched\]}]
if {$start < 0} {
    utl::error ECO 1 "$report has no \[nets touched\] section"
}
set touched {}
foreach line [lrange $lines [expr {$start + 1}] end] {
    set name [string trim $line]
    if {$name eq "" || [string match {\[*} $name]} {
        break
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error ECO 2 "net $name of $report is not in the database"
    }
    lappend touched $net
}
puts "\[eco\] [llength $touched] nets touched by the import"

# Mark the touched nets for the incremental router. The import ran in a session of its own, so each net's pins
# are taken off and put back inside the incremental window, and any wire left on it is destroyed.
global_route -start_incremental
set destroyed 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
puts "\[eco\] $destroyed touched nets still had wires and lost them"
global_route -end_incremental -congestion_report_file [file join $build route_congestion.rpt]

# Count the nets left to route
proc open_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}
puts "\[eco\] [open_nets] nets to route"

# Route the changed nets, then repair the antennas that the new wires break and route the diodes in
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
set left [open_nets]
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
