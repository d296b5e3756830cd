# Port timing of one mode and corner under one SDC

set kind $::env(BUDGET_KIND)
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set sdc $::env(BUDGET_SDC)
set spef $::env(BUDGET_SPEF)
set_thread_count 1

# Read the routed block at this corner alone, as sign-off does
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
foreach lib $::env(BUDGET_LIBS) {
    read_liberty $lib
}
read_db $::env(BUDGET_ODB)
read_spef $spef
puts "\[budgets\] $mode $corner $kind: $::env(BUDGET_ODB) with $spef"

# Hold back loads on the supply ports, which crash the timer
foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::supply_safe_$command
    proc ::sta::set_$command {port args} [format {
        if {[port_direction $port] ni {power ground}} {
            supply_safe_%s $port {*}$args
        }
    } $command]
}

# Read the sign-off SDC in sign-off's state, with its helper, or the views SDC as a chip flow would, alone
if {$kind eq "signoff"} {
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $corner] {
        set ::$name $value
        set ::env($name) $value
    }
    source $sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
} else {
    read_sdc $sdc
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, because OpenSTA keeps each net's reduced model when a load changes later
read_spef $spef
puts "\[budgets\] $mode $corner $kind: read $sdc"

# Note each port's worst setup and hold slack, or why it has none
set clock_sources {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        lappend clock_sources [get_full_name $pin]
    }
}
set out [open $::env(BUDGET_OUT) w]
set counts {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    set pin [sta::get_port_pin $port]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {$name in $clock_sources} {
        set state clock
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
        set state constant
    } elseif {abs($setup) > 1e6 || abs($hold) > 1e6} {
        set state untimed
    } else {
        set state timed
    }
    dict incr counts $state
    puts $out [format "%s\t%s\t%s\t%.6f\t%.6f" $name $direction $state $setup $hold]
}
close $out
puts "\[budgets\] $mode $corner $kind: ports [join [lmap {state count} $counts {list $count $state}] {, }], in $::env(BUDGET_OUT)"
