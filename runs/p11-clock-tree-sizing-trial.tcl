# Trial only, not part of the flow: clock tree buffers sized down where the slow corner's slew allows
#
# Run from the repository's top with the flow's settings, for example:
#   TRIAL_DB=.../final.odb TRIAL_SPEF=.../final.spef TRIAL_OUT=build/p11_trial \
#   make -f flow/flow.mk THREADS=3 --eval='trial: ; openroad -no_init -no_splash -exit -threads 3 \
#       runs/p11-clock-tree-sizing-trial.tcl' trial
source flow/common.tcl

set database $::env(TRIAL_DB)
set out $::env(TRIAL_OUT)
set target_slew [expr {[info exists ::env(TRIAL_SLEW)] ? $::env(TRIAL_SLEW) : 0.10}]
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
file mkdir $out

# Write the slow and fast copies of the nominal SPEF, scaled as the ECO stage scales them
proc scaled_spefs {spef out} {
    set channel [open $spef]
    set text [read $channel]
    close $channel
    set unit "\n*C_UNIT 1 PF\n"
    set at [string first $unit $text]
    if {$at < 0} {
        error "$spef gives no capacitance unit of 1 PF"
    }
    foreach {corner scale} [list slow $::env(ECO_RC_SCALE_SLOW) fast $::env(ECO_RC_SCALE_FAST)] {
        set channel [open [file join $out $corner.spef] w]
        puts -nonewline $channel [string replace $text $at [expr {$at + [string length $unit] - 1}] \
            "\n*C_UNIT $scale PF\n"]
        close $channel
    }
}

# Time a database in a session of its own, as the ECO stage does, so that the port budgets follow its clock tree
proc time_database {database label} {
    exec env TRIAL_TIME_DB=$database TRIAL_LABEL=$label openroad -no_init -no_splash -exit -threads $::env(THREADS) \
        [info script] >@ stdout 2>@ stderr
}

# Read the kit with sign-off's views at the slow and fast corners
proc read_timing {database out} {
    set ::env(SLOW_LIBS) $::env(ECO_SLOW_LIBS)
    set ::env(FAST_LIBS) $::env(ECO_FAST_LIBS)
    read_kit
    read_db $database
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FUNC)
    foreach corner {slow fast} {
        read_spef -corner $corner [file join $out $corner.spef]
    }
}

# Report setup and hold at each corner, and the slowest clock edge
proc report_figures {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "TRIAL %s %s setup WNS %.3f ns, hold WNS %.3f ns" $label $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    }
    set slowest 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[llength [get_property $pin clocks]] > 0} {
            set slowest [expr {max($slowest, [get_property $pin slew_max])}]
        }
    }
    puts [format "TRIAL %s slowest clock pin edge %.3f ns" $label $slowest]
}

# Time one database and stop
if {[info exists ::env(TRIAL_TIME_DB)]} {
    read_timing $::env(TRIAL_TIME_DB) $out
    report_figures $::env(TRIAL_LABEL)
    report_tns -digits 3
    exit
}

scaled_spefs $::env(TRIAL_SPEF) $out
time_database $database before
read_timing $database $out
set block [ord::get_db_block]

# Collect the tree builder's buffers and the split buffers, with the tree buffers that each drives
set tree [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match clock_split_* $name]} {
        continue
    }
    dict set tree $name {}
}
dict for {name children} $tree {
    foreach iterm [[[[$block findInst $name] findITerm X] getNet] getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $tree $load]} {
            dict lappend tree $name $load
        }
    }
}

# Order them from the leaves up, so that each buffer is sized against its loads' final input capacitance
proc height {name} {
    if {[dict exists $::heights $name]} {
        return [dict get $::heights $name]
    }
    set level 0
    foreach child [dict get $::tree $name] {
        set level [expr {max($level, [height $child] + 1)}]
    }
    dict set ::heights $name $level
    return $level
}
set heights [dict create]
set order {}
dict for {name children} $tree {
    lappend order [list $name [height $name]]
}
set order [lsort -integer -index 1 $order]
puts "TRIAL [llength $order] tree buffers, [llength [lsearch -all -index 1 $order 0]] of them leaves"

# Give each buffer the smallest size whose output edge at the slow corner stays within the target
set resized [dict create]
foreach entry $order {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    set pin [sta::find_pin "[string map {\\ {}} $name]/X"]
    foreach size $sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        if {$size eq $original || [get_property $pin slew_max] <= $target_slew} {
            break
        }
    }
    if {$size ne $original} {
        dict set resized $name $original
    }
}
set counts [dict create]
dict for {name original} $resized {
    dict incr counts [[[$block findInst $name] getMaster] getName]
}
puts "TRIAL sized down [dict size $resized] buffers at a target edge of $target_slew ns: $counts"
report_figures sized

# Undo the sizing on the clock path of each register that a failing path launches (setup) or captures (hold), and
# time again
proc clock_path_buffers {iterm} {
    set block [ord::get_db_block]
    set names {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        lappend names [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
    return $names
}

for {set round 1} {$round <= 5} {incr round} {
    set registers {}
    foreach {side margin} [list max $setup_margin min $hold_margin] {
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000 -endpoint_path_count 1 \
                -slack_max $margin] {
            set path [$path_end path]
            if {$side eq "max"} {
                set path [$path start_path]
            }
            if {$path ne "NULL"} {
                lappend registers [get_full_name [$path pin]]
            }
        }
    }
    set restore {}
    foreach name [lsort -unique $registers] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || [catch {get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"} pins]} {
            continue
        }
        foreach pin $pins {
            if {[llength [get_property $pin clocks]] == 0 || [catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
                continue
            }
            foreach buffer [clock_path_buffers $iterm] {
                if {[dict exists $resized $buffer]} {
                    lappend restore $buffer
                }
            }
        }
    }
    set restore [lsort -unique $restore]
    if {[llength $restore] == 0} {
        break
    }
    foreach name $restore {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $resized $name]]
        dict unset resized $name
    }
    puts "TRIAL round $round restored [llength $restore] buffers, [dict size $resized] stay sized down"
    report_figures "round $round"
}

# Write the sized database and its list of changes, and time it afresh
set channel [open [file join $out resized.txt] w]
dict for {name original} $resized {
    puts $channel "$name $original [[[$block findInst $name] getMaster] getName]"
}
close $channel
write_db [file join $out trial.odb]
puts "TRIAL wrote [file join $out trial.odb] with [dict size $resized] buffers sized down"
time_database [file join $out trial.odb] after
