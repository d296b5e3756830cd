# Liberty view of one corner

set corner $::env(VIEW_CORNER)
set work $::env(VIEWS_WORK)
set database $::env(FINAL_ODB)
set_thread_count $::env(VIEWS_THREADS)

# Read the kit at this corner only
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
puts "\[views\] $corner: read $database with [llength $::env(VIEW_LIBS)] Liberty files of this corner"

# Find out whether the clock tree is built. The Liberty fanout limit of 8 binds the tree, so a clock port that
# drives more than 8 pins has no tree yet.
set tree 1
foreach clock_port {clk aclk} {
    set loads [llength [[[$block findBTerm $clock_port] getNet] getITerms]]
    puts "\[views\] $corner: $clock_port drives $loads pins"
    if {$loads > 8} {
        set tree 0
    }
}

# Write the views SDC from the functional one. The driving cells go, because write_timing_model would count the
# clock port's driver into every arc. The port delays, their clock arrivals and the loads go too, since each
# input is timed from zero below and write_timing_model sets them aside anyway.
set dropped {set_driving_cell set_load set_input_delay set_output_delay}
set views_sdc [file join $work ${::env(TOP)}_$corner.views.sdc]
set in [open $::env(SDC_FUNC)]
set text [read $in]
close $in
set out [open $views_sdc w]
puts $out "# Salina-RB views, written from $::env(SDC_FUNC)"
set command ""
set removed 0
foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
        continue
    }
    if {[lindex [regexp -inline {^\s*(\S+)} $command] 1] in $dropped || [string match "*at_mean_arrival*" $command]} {
        incr removed
    } else {
        puts -nonewline $out $command
    }
    set command ""
}
close $out
if {![regexp -line {^set_driving_cell} $text]} {
    utl::error VIEWS 1 "$::env(SDC_FUNC) sets no driving cell, so the views SDC cannot be derived as planned"
}
puts "\[views\] $corner: $views_sdc leaves out $removed commands ([join $dropped {, }], at_mean_arrival)"

# Read the constraints, with clocks propagated once the tree exists
read_sdc $views_sdc
if {$tree} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    set clocks ideal
}
puts "\[views\] $corner: clocks $clocks"

# Read the extracted parasitics of a routed database, or else estimate them from placement. OpenSTA keeps each
# net's reduced parasitics when set_load changes later, so they are loaded again after every change of the loads.
if {$::env(VIEW_SPEF) ne "" && [file exists $::env(VIEW_SPEF)]} {
    set parasitics $::env(VIEW_SPEF)
    set parasitics_kind extracted
} else {
    source $::env(RC_TCL)
    set parasitics [file join $work ${::env(TOP)}_$corner.estimated.spef]
    set parasitics_kind "estimated from placement"
}
proc load_parasitics {} {
    global parasitics parasitics_kind
    if {$parasitics_kind eq "extracted"} {
        read_spef $parasitics
    } else {
        estimate_parasitics -placement -spef_file $parasitics
    }
}
load_parasitics
puts "\[views\] $corner: parasitics $parasitics_kind, $parasitics"

# Drive each share input with the slew of its twin share output while that output drives the share input's own
# net, as the neighbour's twin output does across the abutment in the row. The other inputs keep an ideal edge.
set share_inputs {}
foreach port [get_ports {shw_* she_*}] {
    if {[get_property $port direction] eq "input"} {
        lappend share_inputs $port
    }
}
set twins [lmap port $share_inputs {
    get_ports [string map {shw_in_ she_out_ she_in_ shw_out_ shw_out_ she_in_ she_out_ shw_in_} [get_full_name $port]]
}]
set scene [sta::cmd_scene]
set loads {}
foreach port $share_inputs twin $twins {
    set net [[[sta::get_port_pin $port] term] net]
    set load [expr {$net eq "NULL" ? 0.0 : [$net capacitance $scene max] * 1e12}]
    set_load $load $twin
    lappend loads $load
}
load_parasitics
set slews {}
foreach port $share_inputs twin $twins {
    foreach side {min max} {
        foreach rf {rise fall} {
            set slew [get_property $twin slew_${side}_$rf]
            set_input_transition -$side -$rf $slew $port
            lappend slews $slew
        }
    }
}
set_load 0 $twins
load_parasitics
set share_loads [format "%.4f to %.4f pF" [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
set share_slews [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
puts "\[views\] $corner: [llength $share_inputs] share inputs driven at their twin outputs' slews, $share_slews, into their own nets of $share_loads"

# Time every input from zero against each register that it reaches, and keep the largest setup and hold
# constraint of each clock edge, as write_timing_model does
set inputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && $name ni {clk aclk}} {
        lappend inputs $port
    }
}
set_input_delay 0 -clock clk $inputs

# Group the inputs so that no endpoint is reached from two inputs of one group. Each endpoint's worst path then
# belongs to one input, and a group is timed in one search instead of one search an input.
set groups {}
set group_endpoints {}
foreach port $inputs {
    set endpoints [lmap pin [get_fanout -from $port -endpoints_only -flat -trace_arcs timing] {get_full_name $pin}]
    set placed 0
    for {set index 0} {$index < [llength $groups] && !$placed} {incr index} {
        set taken [lindex $group_endpoints $index]
        set clash 0
        foreach endpoint $endpoints {
            if {[dict exists $taken $endpoint]} {
                set clash 1
                break
            }
        }
        if {!$clash} {
            foreach endpoint $endpoints {
                dict set taken $endpoint 1
            }
            lset group_endpoints $index $taken
            lset groups $index [concat [lindex $groups $index] [list $port]]
            set placed 1
        }
    }
    if {!$placed} {
        set taken {}
        foreach endpoint $endpoints {
            dict set taken $endpoint 1
        }
        lappend group_endpoints $taken
        lappend groups [list $port]
    }
}
puts "\[views\] $corner: [llength $inputs] inputs in [llength $groups] groups of [lmap group $groups {llength $group}]"

proc measure_constraints {groups file} {
    set found {}
    foreach group $groups {
        foreach input_rf {rise fall} {
            set ends [find_timing_paths -${input_rf}_from $group -path_delay min_max -group_path_count 10000000 \
                -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_unconstrained] || [$end is_output_delay]} {
                    continue
                }
                set edge [$end target_clk_edge]
                set clock [$edge clock]
                set clock_edge [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
                set path [$end path]
                set start [$path start_path]
                set delay [expr {[$path arrival] - [$start arrival]}]
                if {[$end min_max] eq "max"} {
                    set check setup
                    set value [expr {$delay - [$end target_clk_delay] + [$end margin]}]
                } else {
                    set check hold
                    set value [expr {[$end target_clk_delay] - $delay + [$end margin]}]
                }
                foreach source [get_property $clock sources] {
                    set key [list [get_full_name [$start pin]] [get_full_name $source] $clock_edge $check $input_rf]
                    if {![dict exists $found $key] || [dict get $found $key] < $value} {
                        dict set found $key $value
                    }
                }
            }
        }
    }
    set out [open $file w]
    foreach key [lsort [dict keys $found]] {
        puts $out [format "%s\t%.6f" [join $key "\t"] [expr {[dict get $found $key] * 1e9}]]
    }
    close $out
    return [dict size $found]
}

# Measure the constraints with the sign-off derates of the SDC
set start [clock seconds]
set derated [file join $work ${::env(TOP)}_$corner.derated.tsv]
set rows [measure_constraints $groups $derated]
puts "\[views\] $corner: $rows derated constraints of [llength $inputs] inputs in $derated, [expr {[clock seconds] - $start}] s"

# Write the model without derates. write_timing_model sets the SDC's derates aside while it works, so setting
# them to 1 only makes that explicit.
foreach side {early late} {
    set_timing_derate -$side -cell_delay 1.0
    set_timing_derate -$side -net_delay 1.0
}
set model [file join $work ${::env(TOP)}_$corner.model.lib]
write_timing_model -library_name ${::env(TOP)}_$corner -cell_name $::env(TOP) $model
puts "\[views\] $corner: wrote the model without derates to $model"

# Measure the constraints again without derates, so that the merge can hold the method to write_timing_model
set plain [file join $work ${::env(TOP)}_$corner.plain.tsv]
set rows [measure_constraints $groups $plain]
puts "\[views\] $corner: $rows constraints without derates in $plain"

# Measure the earliest and latest arrival at each output from each clock edge, without derates and with the
# inputs unclocked again, as write_timing_model sees them. The model's clock-to-output arcs hold the latest.
# The kit's pin capacitance ranges make the earliest shorter than the latest by more than a derate of one value
# gives, so the merge writes the earliest into a second view for minimum delays.
unset_input_delay -clock clk $inputs
sta::worst_slack_cmd max
set early [file join $work ${::env(TOP)}_$corner.outputs.tsv]
set out [open $early w]
set rows 0
foreach port [get_ports *] {
    if {[get_property $port direction] ne "output"} {
        continue
    }
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set found {}
    foreach output_rf {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $output_rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock_name mark]} {
                    continue
                }
                set clock [sta::find_clock $clock_name]
                set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set value [expr {[$path arrival] - [$clock time $clock_edge]}]
                foreach source [get_property $clock sources] {
                    set key [list $name [get_full_name $source] $clock_edge $output_rf $side]
                    if {![dict exists $found $key] || [tcl::mathfunc::$side [dict get $found $key] $value] == $value} {
                        dict set found $key $value
                    }
                }
            }
            $paths finish
        }
    }
    dict for {key value} $found {
        lassign $key name source clock_edge output_rf side
        if {$side eq "max"} {
            set earliest [dict get $found [lreplace $key end end min]]
            puts $out [format "%s\t%s\t%s\t%s\t%.6f\t%.6f" $name $source $clock_edge $output_rf \
                [expr {$value * 1e9}] [expr {$earliest * 1e9}]]
            incr rows
        }
    }
}
close $out
puts "\[views\] $corner: $rows earliest and latest clock-to-output delays in $early"

# Record the conditions for the merged file's header
set out [open [file join $work ${::env(TOP)}_$corner.conditions] w]
puts $out "corner\t$corner"
puts $out "database\t$database"
puts $out "libraries\t$::env(VIEW_LIBS)"
puts $out "sdc\t$views_sdc, from $::env(SDC_FUNC) without [join $dropped {, }] and the clock arrivals"
puts $out "clocks\t$clocks"
puts $out "parasitics\t$parasitics"
puts $out "parasitics_kind\t$parasitics_kind"
puts $out "share_slews\t$share_slews, with each twin output driving its share input's own net of $share_loads"
close $out
puts "\[views\] $corner: done"
