# Timing of a routed database by the flow's own corners
source flow/common.tcl

read_kit
read_db $::env(CORRELATE_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_rules
read_spef -corner slow $::env(CORRELATE_SPEF_SLOW)
read_spef -corner fast $::env(CORRELATE_SPEF_FAST)

# Report worst slacks by corner
foreach corner {slow fast} {
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
        puts [format "\[correlate\] worst %s %s %.4f %s" $corner $side [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}

# Report the slack of named endpoints
foreach name $::env(CORRELATE_ENDPOINTS) {
    foreach corner {slow fast} {
        foreach side {max min} {
            set path [lindex [find_timing_paths -to [get_pins $name] -path_delay $side -corner $corner] 0]
            if {$path ne ""} {
                puts [format "\[correlate\] endpoint %s %s %s %.4f" $name $corner $side [get_property $path slack]]
            }
        }
    }
}

# Report capacitance and slew of named pins
foreach name $::env(CORRELATE_PINS) {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    foreach corner {slow fast} {
        utl::redirectStringBegin
        report_net -corner $corner -digits 4 [get_full_name $net]
        set text [utl::redirectStringEnd]
        regexp {Total capacitance:\s+(\S+)} $text -> total
        puts [format "\[correlate\] pin %s %s load %s slew %.4f" $name $corner $total \
            [get_property $pin slew_max]]
    }
}

# Report slew and capacitance violators
report_check_types -max_slew -max_capacitance -violators -digits 4
report_tns -digits 3
