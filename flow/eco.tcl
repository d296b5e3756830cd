# Timing repair on the routed database
source flow/common.tcl

read_stage route
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# Extract the routed wires in a session of its own and time them
proc extract_routed {database} {
    set spef [file join $::build eco.spef]
    exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
        -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
extract_routed [file join $build route.odb]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "\[flow\] routed: setup WNS %.3f ns, hold WNS %.3f ns" $setup_before $hold_before]

# Record each cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair setup and hold where the routed wires miss
if {$setup_before < 0 || $hold_before < 0} {
    global_route -start_incremental
    repair_timing -setup -skip_pin_swap -repair_tns 100
    repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5
    adopt_region_cells
    detailed_placement

    # Unroute every net that touches a new, resized or moved cell
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "\[flow\] [dict size $touched] nets rerouted after the repair"
    global_route -end_incremental
    detailed_route \
        -output_drc [file join $build eco_drc.rpt] \
        -droute_end_iter $::env(DRT_END_ITERATION) \
        -verbose 1
}

write_stage eco
