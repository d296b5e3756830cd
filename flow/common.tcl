# Common stage setup

set build $::env(FLOW_BUILD)
set top $::env(TOP)
set_thread_count $::env(THREADS)

# Read the kit
proc read_kit {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

# Read a checkpoint of an earlier stage
proc read_stage {stage} {
    read_kit
    read_db [file join $::build $stage.odb]
}

# Write this stage's checkpoint
proc write_stage {stage} {
    write_db [file join $::build $stage.odb]
    puts "\[flow\] wrote [file join $::build $stage.odb]"
}

# Write a copy of a nominal SPEF for each corner, NAME_slow.spef and NAME_fast.spef, with its capacitance unit
# scaled. The kit's rules are nominal, and sign-off scales every capacitance, to ground and coupling alike, by one
# factor a corner and keeps the resistance.
proc write_corner_spefs {spef} {
    set channel [open $spef]
    set text [read $channel]
    close $channel
    set unit "\n*C_UNIT 1 PF\n"
    set at [string first $unit $text]
    if {$at < 0} {
        utl::error FLW 22 "$spef gives no capacitance unit of 1 PF"
    }
    foreach {corner scale} [list slow $::env(ECO_RC_SCALE_SLOW) fast $::env(ECO_RC_SCALE_FAST)] {
        set channel [open "[file rootname $spef]_$corner.spef" w]
        puts -nonewline $channel [string replace $text $at [expr {$at + [string length $unit] - 1}] \
            "\n*C_UNIT $scale PF\n"]
        close $channel
        puts "\[flow\] wrote the $corner parasitics with capacitance x$scale"
    }
}

# Read an SDC and stop on any warning, so that a name which matches nothing fails the stage
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "reading $sdc failed: $message"
    }
    set warnings [regexp -all -line {^\[?WARNING|^Warning} $log]
    if {$warnings > 0} {
        utl::error FLW 2 "$sdc gave $warnings warnings while read"
    }
    puts "\[flow\] read $sdc without warnings"

    # Take scan_en out of setup repair. It is static in both modes, and sign-off holds it by case analysis, but
    # the SDC leaves it free so that the flow repairs hold on the scan data paths.
    set_false_path -setup -from [get_ports scan_en]
}

# Stop on any unconstrained endpoint, unclocked register, port without a delay, loop or other gap that
# check_setup finds. The scan data and enable pins of scan flops stay open until the chains are stitched,
# so those endpoints are counted apart.
proc check_constrained {} {
    utl::redirectStringBegin
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
        -loops -generated_clocks
    set log [utl::redirectStringEnd]
    set heading ""
    set unstitched 0
    set problems {}
    foreach line [split $log "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> heading]} {
            dict set problems $heading {}
        } elseif {$heading ne "" && [regexp {^\s+(\S+)$} $line -> item]} {
            if {[string match "*unconstrained endpoint*" $heading] && [regexp {/SC[DE]$} $item]} {
                incr unstitched
            } else {
                dict lappend problems $heading $item
            }
        }
    }
    set failed 0
    dict for {heading items} $problems {
        if {[llength $items] > 0 || ![string match "*unconstrained endpoint*" $heading]} {
            puts "\[flow\] check_setup: $heading [lrange $items 0 4]"
            incr failed
        }
    }
    if {$failed > 0} {
        utl::error FLW 3 "the constraints leave $failed kinds of gaps"
    }
    puts "\[flow\] constraints complete, apart from $unstitched scan pins awaiting the chains"
}

# Set wire parasitics, routing layers and the cells that repair must not use
proc set_routing_rules {} {
    source $::env(RC_TCL)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    foreach cell $::env(DONT_USE) {
        set_dont_use [get_lib_cells */$cell]
    }

    # Hold data slews to a fraction of the period in repair. The kit's own limits allow buffer trees with 1.8 ns
    # slews, which cost a nanosecond a stage.
    set_max_transition $::env(MAX_DATA_SLEW) [current_design]
}

# Microns of a database length, and back
proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Add each movable cell that lies within a lane pair's region to that region's group. The global placer can leave
# a few other cells there, and cells that repair or the tree add join no group, so the legalizer would push them
# out of the region.
proc adopt_region_cells {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        set x0 {}
        foreach box [$region getBoundaries] {
            if {$x0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            }
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        lappend boxes [list $group $x0 $y0 $x1 $y1]
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach entry $boxes {
            lassign $entry group x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "\[flow\] $adopted more cells joined the group of the region they lie in"
}

# Remove the chains of single-load buffers that repair_timing strings along a side path and then fails on.
# Only buffers that it inserted (rebuffer*) and that drive one other such buffer are taken out.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
            lappend names [$inst getName]
        }
    }
    puts "\[flow\] [llength $names] buffers of repair chains removed"
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
}
