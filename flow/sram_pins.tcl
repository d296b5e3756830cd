# SRAM pin cells

# Return the centre of a pin's shapes
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the driving iterm of a net, or an empty string for a port or an undriven net
proc net_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Return an instance's name as the timer spells it
proc timer_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Place the cells of one SRAM edge in the rows facing its pins. Each entry is an instance and the x that it should
# sit at. A cell goes to the row and site nearest to that x that is still free, so the cells keep the pins' order
# and land on sites before legalization.
proc place_at_edge {macro facing entries} {
    set block [ord::get_db_block]
    set box [$macro getBBox]
    set halo [dbu $::env(MACRO_HALO)]
    set x_min [$box xMin]
    set x_max [$box xMax]

    # Find the nearest rows beyond the halo
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= $x_min || [$row_box xMin] >= $x_max} {
            continue
        }
        if {$facing eq "down" && [$row_box yMax] <= [$box yMin] - $halo} {
            dict set rows [$row_box yMin] [expr {[$box yMin] - [$row_box yMax]}]
        } elseif {$facing eq "up" && [$row_box yMin] >= [$box yMax] + $halo} {
            dict set rows [$row_box yMin] [expr {[$row_box yMin] - [$box yMax]}]
        }
    }
    set rows [lrange [lsort -stride 2 -index 1 -integer $rows] 0 [expr {2 * $::env(SRAM_PIN_ROWS) - 1}]]
    if {[llength $rows] == 0} {
        utl::error FLW 40 "no rows face the pins of [timer_name $macro]"
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set nearest_row [lindex $rows 1]
    dict for {y distance} $rows {
        dict set cursor $y $x_min
    }

    foreach entry [lsort -integer -index 1 $entries] {
        lassign $entry inst x
        set width [[$inst getMaster] getWidth]
        set target [expr {$x_min + round(double($x - $width / 2 - $x_min) / $site_width) * $site_width}]
        set target [expr {min(max($target, $x_min), $x_max - $width)}]
        set best {}
        dict for {y distance} $rows {
            set left [expr {max($target, [dict get $cursor $y])}]
            if {$left + $width > $x_max} {
                continue
            }
            set cost [expr {$left - $target + $distance - $nearest_row}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $left $y]
            }
        }
        if {$best eq ""} {
            utl::error FLW 41 "the rows facing [timer_name $macro] are full"
        }
        lassign $best cost left y
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        dict set cursor $y [expr {$left + $width}]
    }
}

# Put the read-data registers, a buffer for each driven input and tie cells at the pins of every SRAM
proc place_sram_pin_cells {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set buffer_master [$db findMaster [lindex $::env(SRAM_PIN_BUFFERS) 0]]
    set reach [dbu $::env(SRAM_DRIVER_REACH)]
    set tie_span [dbu $::env(SRAM_TIE_SPAN)]
    set tie_loads $::env(SRAM_TIE_MAX_LOADS)
    set old_ties {}
    set totals [dict create registers 0 unbuffered 0 buffers 0 ties 0 near 0 other 0]

    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set name [timer_name $macro]
        set box [$macro getBBox]
        set entries {}
        set tied {}
        set counts [dict create registers 0 unbuffered 0 buffers 0 ties 0 near 0 other 0]
        set facing ""

        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            lassign [pin_centre $iterm] pin_x pin_y
            if {$facing eq ""} {
                set facing [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? "down" : "up"}]
            }

            # Read data goes to one register, which is placed at the pin
            if {[$iterm isOutputSignal]} {
                set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : $load}}]

                # Take out the buffers that timing-driven placement kept between the pin and a distant register
                while {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A"
                    && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                    set buffer [[lindex $loads 0] getInst]
                    set buffered_net [[$buffer findITerm X] getNet]
                    if {[llength [$buffered_net getBTerms]] > 0} {
                        break
                    }
                    set loads [lmap load [$buffered_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
                    odb::dbInst_destroy $buffer
                    foreach load $loads {
                        $load disconnect
                        $load connect $net
                    }
                    odb::dbNet_destroy $buffered_net
                    dict incr counts unbuffered
                }
                set load [lindex $loads 0]
                if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [[$load getMTerm] getName] eq "D"
                    && [[$load getInst] findITerm CLK] ne "NULL"} {
                    lappend entries [list [$load getInst] $pin_x]
                    dict incr counts registers
                } else {
                    set masters [lsort -unique [lmap load $loads {[[$load getInst] getMaster] getName}]]
                    puts "\[sram\] $name/$pin drives [llength $loads] cells ($masters) and [llength [$net getBTerms]] ports"
                    dict incr counts other
                }
                continue
            }

            # Collect tied pins, the BIST clock among them, to be served by tie cells of their own
            set source [net_source $net]
            if {$source ne "" && [string match "sg13g2_tie*" [[[$source getInst] getMaster] getName]]} {
                dict lappend tied [[$source getInst] getMaster] [list $iterm $pin_x $source]
                continue
            }

            # Leave the clock to the tree
            if {[get_property [get_pins "[timer_name $macro]/$pin"] is_clock]} {
                continue
            }

            # Keep a register or gate that sits at the pin and drives nothing else
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            if {$source ne "" && $loads == 1} {
                lassign [[$source getInst] getLocation] source_x source_y
                if {abs($source_x - $pin_x) + abs($source_y - $pin_y) <= $reach} {
                    dict incr counts near
                    continue
                }
            }

            # Buffer every other input at the pin
            set buffer_name "sram_pin_buffer_[dict get $totals buffers]"
            set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
            set pin_net [odb::dbNet_create $block "${buffer_name}_net"]
            $iterm disconnect
            $iterm connect $pin_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $pin_net
            lappend entries [list $buffer $pin_x]
            dict incr counts buffers
            dict incr totals buffers
        }

        # Serve tied pins of one value that lie within the span by one tie cell
        dict for {master pins} $tied {
            set group {}
            set pins [lsort -integer -index 1 $pins]
            lappend pins {}
            foreach entry $pins {
                if {[llength $group] > 0 && ($entry eq "" || [llength $group] >= $tie_loads
                    || [lindex $entry 1] - [lindex $group 0 1] > $tie_span)} {
                    set tie_name "sram_pin_tie_[dict get $totals ties]"
                    set tie [odb::dbInst_create $block $master $tie_name]
                    set tie_net [odb::dbNet_create $block "${tie_name}_net"]
                    set output [[lindex $group 0 2] getMTerm]
                    [$tie findITerm [$output getName]] connect $tie_net
                    set sum 0
                    foreach member $group {
                        lassign $member load x source
                        $load disconnect
                        $load connect $tie_net
                        incr sum $x
                        dict set old_ties [[$source getInst] getName] [$source getInst]
                    }
                    lappend entries [list $tie [expr {$sum / [llength $group]}]]
                    dict incr counts ties
                    dict incr totals ties
                    set group {}
                }
                if {$entry ne ""} {
                    lappend group $entry
                }
            }
        }

        place_at_edge $macro $facing $entries
        dict incr totals registers [dict get $counts registers]
        dict incr totals unbuffered [dict get $counts unbuffered]
        dict incr totals near [dict get $counts near]
        dict incr totals other [dict get $counts other]
        puts "\[sram\] $name: [dict get $counts registers] read-data registers placed at the pins,\
            [dict get $counts unbuffered] read-data buffers removed, [dict get $counts buffers] input buffers, [dict get $counts ties] tie cells,\
            [dict get $counts near] inputs kept on a driver within reach, [dict get $counts other] outputs with other loads"
    }

    # Remove the tie cells of synthesis that drive nothing now
    set removed 0
    foreach tie [dict values $old_ties] {
        set used 0
        foreach iterm [$tie getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    set used 1
                } else {
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
            incr removed
        }
    }
    puts "\[sram\] [dict get $totals registers] registers placed, [dict get $totals unbuffered] read-data buffers removed,\
        [dict get $totals buffers] buffers and\
        [dict get $totals ties] tie cells added, $removed tie cells of synthesis removed"
}

# Size each pin buffer up until the slew at its SRAM pin is within the target at the slow corner. Run this after
# repair_design, which sets the slew at the buffers' inputs.
proc size_sram_pin_buffers {} {
    set block [ord::get_db_block]
    set sizes $::env(SRAM_PIN_BUFFERS)
    set resized 0
    foreach buffer [$block getInsts] {
        if {![string match sram_pin_buffer_* [$buffer getName]]} {
            continue
        }
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$buffer getName]/X]] -filter "direction == input"]
        set size [lsearch $sizes [[$buffer getMaster] getName]]
        while {$size >= 0 && $size < [llength $sizes] - 1} {
            set slew 0.0
            foreach load $loads {
                set slew [expr {max($slew, [get_property $load slew_max])}]
            }
            if {$slew <= $::env(SRAM_PIN_MAX_SLEW)} {
                break
            }
            incr size
            replace_cell [get_cells [$buffer getName]] [get_lib_cells */[lindex $sizes $size]]
            incr resized
        }
    }
    puts "\[sram\] $resized pin buffers sized up to meet $::env(SRAM_PIN_MAX_SLEW) ns at the SRAM pins"
}

# Print, for each SRAM, how far the read-data registers lie, the load on read data and the slew at its inputs
proc report_sram_pins {} {
    set block [ord::get_db_block]
    set scene [sta::find_scene slow]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set distance 0
        set load 0.0
        set slew 0.0
        set slew_pin ""
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [get_pins "[timer_name $macro]/[[$iterm getMTerm] getName]"]
            if {[$iterm isOutputSignal]} {
                lassign [pin_centre $iterm] pin_x pin_y
                foreach other [$net getITerms] {
                    if {$other ne $iterm} {
                        lassign [pin_centre $other] x y
                        set distance [expr {max($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
                    }
                }
                set load [expr {max($load, [[get_nets -of_objects $pin] capacitance $scene max])}]
            } elseif {[get_property $pin slew_max] > $slew && (![get_property $pin is_clock]
                || [string match "sg13g2_tie*" [[[[net_source $net] getInst] getMaster] getName]])} {
                set slew [get_property $pin slew_max]
                set slew_pin [[$iterm getMTerm] getName]
            }
        }
        puts [format "\[sram\] %s: read data to register at most %.1f um, load at most %.1f fF, input slew at most %.3f ns (%s)" \
            [timer_name $macro] [um $distance] [expr {$load * 1e15}] $slew $slew_pin]
    }
}
