# Clock network power by stage

# Read the cells, with the Liberty that every stage and sign-off read, and the SRAMs at the typical corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner typ_1p20V_25C
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_$corner.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
set database $::env(POWER_DB)
puts "Clock network power of $database at $corner"
read_db $database
set block [ord::get_db_block]

# Read the SPEF of a routed layout, else estimate the parasitics from placement as the flow does
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed > 0} {
    if {$::env(POWER_SPEF) eq ""} {
        error "a routed database needs its SPEF"
    }
    read_spef $::env(POWER_SPEF)
    puts "parasitics: $::env(POWER_SPEF)"
} else {
    source $::env(RC_TCL)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Annotate a dump window, or hold every data input still
if {$::env(POWER_VCD) ne ""} {
    read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
    puts "activity: $::env(POWER_VCD)"
} else {
    set_power_activity -input -activity 0
    puts "activity: data inputs still, clocks running"
}

# Give the clock port nets their clocks' activity. The bench's dump shows no falling edge of clk, as the idle power
# check explains.
foreach clock [all_clocks] {
    set density [expr {2.0 / [get_property $clock period]}]
    foreach source [get_property $clock sources] {
        set loads [get_pins -of_objects [get_nets [get_full_name $source]]]
        set_power_activity -pins $loads -density $density -duty 0.5
    }
}

# Return 1 when no clock gate lies between a clock pin and the clock port
proc free_running {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return 1
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 1
}

# Return the kind of pin that a balancing chain delays
proc balanced_pin {inst} {
    while {1} {
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return register
        }
        set next [[lindex $loads 0] getInst]
        if {[[$next getMaster] getName] eq "sg13g2_slgcp_1"} {
            return gate
        }
        if {![string match clock_balance_* [$next getName]]} {
            return register
        }
        set inst $next
    }
}

# Sort every instance into a group and add up its power
set group_names {
    "trunk buffers" "tree buffers above the gates" "balancing buffers before gates"
    "balancing buffers before registers" "clock gates" "tree buffers below the gates" "free-running registers"
    "gated registers" "other cells" "SRAM macros"
}
set power [dict create]
set counts [dict create]
foreach name $group_names {
    dict set power $name 0.0
    dict set counts $name 0
}
set scene [sta::cmd_scene]
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set group "SRAM macros"
    } elseif {$master eq "sg13g2_slgcp_1"} {
        set group "clock gates"
    } elseif {[string match clock_balance_* $name]} {
        set group "balancing buffers before [balanced_pin $inst]s"
    } elseif {[string match clock_split_* $name] || [string match clkbuf_* $name]} {
        if {[free_running [$inst findITerm A]]} {
            set group "tree buffers above the gates"
        } else {
            set group "tree buffers below the gates"
        }
    } elseif {[string match clock_* $name] && [string match sg13g2_buf_* $master]} {
        set group "trunk buffers"
    } else {
        set clock_pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                set clock_pin $iterm
            }
        }
        if {$clock_pin eq ""} {
            set group "other cells"
        } elseif {[free_running $clock_pin]} {
            set group "free-running registers"
        } else {
            set group "gated registers"
        }
    }
    set total [lindex [sta::instance_power $cell $scene] 3]
    dict set power $group [expr {[dict get $power $group] + $total}]
    dict incr counts $group
}

# Report each group, the free-running clock network and the standard cells
set free_running 0.0
set standard_cells 0.0
foreach name $group_names {
    set milliwatts [expr {1000 * [dict get $power $name]}]
    puts [format "POWER %-36s %6d cells %9.4f mW" $name [dict get $counts $name] $milliwatts]
    if {$name in {"trunk buffers" "tree buffers above the gates" "balancing buffers before gates"
        "balancing buffers before registers"}} {
        set free_running [expr {$free_running + $milliwatts}]
    }
    if {$name ne "SRAM macros"} {
        set standard_cells [expr {$standard_cells + $milliwatts}]
    }
}
puts [format "free_running_clock_buffers_mw %.4f" $free_running]
puts [format "standard_cells_mw %.4f" $standard_cells]
puts "CLOCK POWER DONE"
