# Clock network power by stage and by unit

package require json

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
    utl::redirectStringBegin
    report_activity_annotation
    set annotation [utl::redirectStringEnd]
    set annotated 0
    set unannotated 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
            if {$source eq "unannotated"} {
                incr unannotated $count
            } else {
                incr annotated $count
            }
        } elseif {[string trim $line] ne ""} {
            error "unparsed line of the annotation report: $line"
        }
    }
    if {$annotated + $unannotated == 0} {
        error "the annotation report counts no pins"
    }
    puts [format "ACTIVITY annotated %d of %d pins, annotated_pct %.2f" $annotated \
        [expr {$annotated + $unannotated}] [expr {100.0 * $annotated / ($annotated + $unannotated)}]]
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

# Return what drives a clock pin through buffers alone: a clock gate, a register buffer or the clock port
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return port
        }
        set inst [$driver getInst]
        if {[odb::dbBoolProperty_find $inst clock_register_buffer] ne "NULL"} {
            return "register buffer"
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return gate
        }
        set net [[$inst findITerm A] getNet]
    }
    return port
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

# Units by hierarchy prefix. The SRAM macros and the clock network cells have rows of their own.
set unit_patterns {
    {^u_ingest\.} ingest
    {^u_sorter\.} sorter
    {^u_seed_buffer\.} "seed buffer"
    {^u_table_front\.} "table front end"
    {^u_table_bridge\.} "table bridge"
    {^g_layer\[\d+\]\.u_lane\.} "road lanes"
    {^g_layer\[\d+\]\.u_geometry\.} "geometry lookups"
    {^g_layer\[\d+\]\.u_union\.} "mask unions"
    {^u_collector\.} "request collector"
    {^u_scoreboard\.} scoreboard
    {^u_axi\.} "AXI4-Lite slave"
    {^u_counters\.} counters
    {^u_reset_(clk|aclk)\.} "reset synchronizers"
    {^clk_in_reset_reg$} "reset synchronizers"
}

proc unit_of {name} {
    set name [string map {\\ {}} $name]
    foreach {pattern unit} $::unit_patterns {
        if {[regexp $pattern $name]} {
            return $unit
        }
    }
    return ""
}

# Return 1 for a top-level buffer, inverter or delay cell that placement, repair or the ports added
set repeater_masters [dict create]
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set repeater_masters [get_name $lib_cell] 1
    }
}

proc top_repeater {inst} {
    return [expr {[dict exists $::repeater_masters [[$inst getMaster] getName]]
        && [string first . [$inst getName]] < 0}]
}

# Give a top-level repeater the unit of the cell that drives its chain, since repair buffers a unit's nets
# outside its hierarchy. A chain from an input port counts as a port buffer.
set traced [dict create]
proc repeater_unit {inst} {
    set chain {}
    set unit ""
    while {$unit eq ""} {
        set name [$inst getName]
        if {[dict exists $::traced $name]} {
            set unit [dict get $::traced $name]
            break
        }
        lappend chain $name
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
        if {$net eq "NULL"} {
            set unit "other top-level cells"
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set unit "other top-level cells"
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set unit "port input buffers"
                }
            }
            break
        }
        set unit [unit_of [$driver getName]]
        if {$unit eq ""} {
            if {![top_repeater $driver] || [llength $chain] > 100} {
                set unit "other top-level cells"
                break
            }
            set inst $driver
        }
    }
    foreach name $chain {
        dict set ::traced $name $unit
    }
    return $unit
}

# Sort every instance into a stage group and a unit, and add up its power
set stage_names {
    "trunk buffers" "register buffers" "tree buffers above the gates" "tree buffers below the register buffers"
    "balancing buffers before gates" "balancing buffers before registers" "clock gates"
    "tree buffers below the gates" "tree dummy loads" "free-running registers" "gated registers" "other cells"
    "SRAM macros"
}
set clock_network_stages {
    "trunk buffers" "register buffers" "tree buffers above the gates" "tree buffers below the register buffers"
    "balancing buffers before gates" "balancing buffers before registers" "clock gates"
    "tree buffers below the gates" "tree dummy loads"
}
set unit_names {
    ingest sorter "seed buffer" "table front end" "table bridge" "road lanes" "geometry lookups" "mask unions"
    "request collector" scoreboard "AXI4-Lite slave" counters "reset synchronizers" "port input buffers"
    "other top-level cells" "clock network" "SRAM macros"
}
foreach kind {stage unit} {
    foreach name [set ${kind}_names] {
        dict set power $kind $name 0.0
        dict set counts $kind $name 0
    }
}
set scene [sta::cmd_scene]
set cell_total 0.0
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
    set input [$inst findITerm A]
    if {[[$inst getMaster] isBlock]} {
        set stage "SRAM macros"
    } elseif {[odb::dbBoolProperty_find $inst clock_register_buffer] ne "NULL"} {
        set stage "register buffers"
    } elseif {$master eq "sg13g2_slgcp_1"} {
        set stage "clock gates"
    } elseif {[string match clock_balance_* $name]} {
        set stage "balancing buffers before [balanced_pin $inst]s"
    } elseif {[string match clock_split_* $name] || [string match clkbuf_* $name]} {
        set stage [dict get {
            port "tree buffers above the gates" "register buffer" "tree buffers below the register buffers"
            gate "tree buffers below the gates"
        } [clock_source [$inst findITerm A]]]
    } elseif {[string match clock_* $name] && [string match sg13g2_buf_* $master]} {
        set stage "trunk buffers"
    } elseif {[dict exists $repeater_masters $master] && $input ne "NULL" && [$input getNet] ne "NULL"
            && [[$input getNet] getSigType] eq "CLOCK" && ($output eq "NULL" || [$output getNet] eq "NULL")} {
        set stage "tree dummy loads"
    } else {
        set clock_pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                set clock_pin $iterm
            }
        }
        if {$clock_pin eq ""} {
            set stage "other cells"
        } elseif {[clock_source $clock_pin] ne "gate"} {
            set stage "free-running registers"
        } else {
            set stage "gated registers"
        }
    }

    if {$stage in $clock_network_stages} {
        set unit "clock network"
    } elseif {$stage eq "SRAM macros"} {
        set unit "SRAM macros"
    } else {
        set unit [unit_of $name]
        if {$unit eq "" && [top_repeater $inst]} {
            set unit [repeater_unit $inst]
        } elseif {$unit eq "" && [string first . $name] < 0} {
            set unit "other top-level cells"
        } elseif {$unit eq ""} {
            error "$name lies in no known unit"
        }
    }

    set total [lindex [sta::instance_power $cell $scene] 3]
    set cell_total [expr {$cell_total + $total}]
    foreach {kind group} [list stage $stage unit $unit] {
        dict set power $kind $group [expr {[dict get $power $kind $group] + $total}]
        dict set counts $kind $group [expr {[dict get $counts $kind $group] + 1}]
    }
}

# Report each stage and each unit
foreach {kind label} {stage STAGE unit UNIT} {
    set sum 0.0
    foreach name [set ${kind}_names] {
        set milliwatts [expr {1000 * [dict get $power $kind $name]}]
        puts [format "%s %-40s %6d cells %9.4f mW" $label $name [dict get $counts $kind $name] $milliwatts]
        set sum [expr {$sum + $milliwatts}]
    }
    dict set sums $kind $sum
}

# Report the free-running clock network and the standard cells, as the clock power trials compare them
set free_running 0.0
foreach name {"trunk buffers" "register buffers" "tree buffers above the gates" "tree buffers below the register buffers"
        "balancing buffers before gates" "balancing buffers before registers"} {
    set free_running [expr {$free_running + 1000 * [dict get $power stage $name]}]
}
set sram [expr {1000 * [dict get $power stage "SRAM macros"]}]
puts [format "free_running_clock_buffers_mw %.4f" $free_running]
puts [format "standard_cells_mw %.4f" [expr {1000 * $cell_total - $sram}]]
puts [format "sram_macros_mw %.4f" $sram]

# Check both splits against the sum of the instances, and that sum against the power report's total. The report
# adds in single precision, which over 230,000 instances drifts by about 2 uW in 160 mW, so it is held to 0.01%.
utl::redirectStringBegin
report_power -format json -digits 9
set report [utl::redirectStringEnd]
set design_total [expr {1000 * [dict get [json::json2dict $report] Total total]}]
set instances [expr {1000 * $cell_total}]
puts [format "TOTAL instances %.4f mW, report_power %.4f mW, stages %.4f mW, units %.4f mW" $instances \
    $design_total [dict get $sums stage] [dict get $sums unit]]
foreach kind {stage unit} {
    if {abs([dict get $sums $kind] - $instances) > 0.0005} {
        error [format "the %ss add up to %.4f mW, not the instances' %.4f mW" $kind [dict get $sums $kind] $instances]
    }
}
if {abs($instances - $design_total) > 1e-4 * $design_total} {
    error [format "the instances add up to %.4f mW, not the power report's %.4f mW" $instances $design_total]
}
puts "CLOCK POWER DONE"
