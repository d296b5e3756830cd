# Views SDC of one mode and corner

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set source_sdc $::env(VIEW_SDC_SOURCE)
set target [file join $::env(VIEWS_BUILD) ${::env(TOP)}_$corner.$mode.sdc]
set_thread_count $::env(VIEWS_THREADS)

# Read the block at this corner alone, as sign-off times each corner in a session of its own
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)

# Take the corner's extracted SPEF, or estimate a database that has no routing, as the Liberty view does
if {$::env(VIEW_SPEF) ne "" && [file exists $::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
    puts "\[views_sdc\] $mode $corner: parasitics from $::env(VIEW_SPEF)"
} else {
    source $::env(RC_TCL)
    estimate_parasitics -placement
    puts "\[views_sdc\] $mode $corner: parasitics estimated from placement"
}

# Hold back loads on the supply ports, which crash the timer, as sign-off does when it reads an SDC
foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::supply_safe_$command
    proc ::sta::set_$command {port args} [format {
        if {[port_direction $port] ni {power ground}} {
            supply_safe_%s $port {*}$args
        }
    } $command]
}

# Read the constraints in the state that sign-off gives them
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode

set output {}
set known {}
set propagated_written 0

proc fail {message} {
    utl::error VIEWS 30 "$::source_sdc: $message"
}

# Replace each variable of a command by the text that it stands for
proc expand {text} {
    foreach pattern {{\{\*\}\$(\w+)} {\$(\w+)}} {
        while {[regexp -indices $pattern $text span name]} {
            set name [string range $text {*}$name]
            if {![dict exists $::known $name]} {
                fail "\$$name has no text that a plain SDC can hold"
            }
            set text [string replace $text {*}$span [dict get $::known $name]]
        }
    }
    return $text
}

# The words of a clock reference, with each pin as a get_pins of its full name
proc reference_text {words} {
    set text {}
    foreach word $words {
        if {[string match "_*_p_Pin" $word]} {
            set name [sta::get_full_name $word]
            if {[get_pins $name] ne $word} {
                fail "get_pins {$name} does not find the reference pin again"
            }
            lappend text "\[get_pins {$name}\]"
        } else {
            lappend text $word
        }
    }
    return [join $text]
}

# Write the propagated clocks once, where the first clock reference is resolved, because the helper propagates
# them there and the reference pins' arrivals count only with the tree
proc write_propagated {before} {
    if {$::propagated_written} {
        return
    }
    set clocks {}
    foreach clock [all_clocks] {
        if {[$clock is_propagated] && [sta::get_name $clock] ni $before} {
            lappend clocks [sta::get_name $clock]
        }
    }
    if {[llength $clocks]} {
        lappend ::output "set_propagated_clock \[get_clocks {$clocks}\]"
        set ::propagated_written 1
    }
}

# Note how far a reference register lies from the mean arrival
proc describe {clock pin} {
    set name [sta::get_full_name $pin]
    lassign [::clock_arrival::measure $clock] label pins means
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set time [lindex [dict get $rising $clock] 1]
    set mean [lindex $means 1]
    set early_late [lmap side {min max} {
        tcl::mathfunc::$side {*}[dict values [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]]
    }]
    puts [format "\[views_sdc\] %s %s: %s reference %s at %.4f ns (early %.4f, late %.4f), %+.2f ps from the mean of %d registers" \
        $::mode $::corner $clock $name [expr {$time * 1e9}] {*}[lmap value $early_late {expr {$value * 1e9}}] \
        [expr {($time - $mean) * 1e12}] [dict size $pins]]
    return [format "# %s counts from %s, the register clock pin nearest the mean arrival (%+.2f ps off)" \
        $clock $name [expr {($time - $mean) * 1e12}]]
}

# Run the commands of a script in the session, and write each as plain SDC text
proc resolve {script} {
    set command ""
    foreach line [split $script "\n"] {
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        set text [string trimright $command]
        set command ""
        set trimmed [string trim $text]
        set verb [lindex [regexp -inline {^(\S+)} $trimmed] 1]
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            lappend ::output $trimmed
        } elseif {$verb eq "source"} {
            if {$trimmed ne "source /opt/signoff/sdc.tcl"} {
                fail "only the sign-off helper may be sourced: $trimmed"
            }
            uplevel #0 $trimmed
        } elseif {$verb eq "set"} {
            if {![regexp {^set\s+(\w+)\s+(.+)$} $trimmed -> name value]} {
                fail "cannot read \"$trimmed\""
            }
            set before [lmap clock [all_clocks] { if {![$clock is_propagated]} continue; sta::get_name $clock }]
            uplevel #0 $trimmed
            if {[regexp {^\[at_mean_arrival\s+(\w+)\]$} $value -> clock]} {
                set words [set ::$name]
                write_propagated $before
                set index [lsearch -exact $words -reference_pin]
                if {$index >= 0} {
                    lappend ::output [describe $clock [lindex $words $index+1]]
                } else {
                    puts "\[views_sdc\] $::mode $::corner: $clock has no tree, so its ports count from the clock edge"
                }
                dict set ::known $name [reference_text $words]
            } elseif {[regexp {^\[mean_clock_arrival\s} $value]} {
                dict set ::known $name [set ::$name]
            } elseif {[regexp {^\[(get_ports|get_pins|get_clocks|get_cells|get_nets|all_inputs|all_outputs|all_clocks|all_registers)\s} $value]
                      || [string is double -strict $value]} {
                dict set ::known $name [expand $value]
            } else {
                fail "cannot write \$$name as plain SDC: $trimmed"
            }
        } elseif {$verb eq "if"} {
            if {[catch {llength $trimmed} count] || $count != 3} {
                fail "only a plain if {condition} {commands} is resolved: $trimmed"
            }
            lassign $trimmed - condition body
            if {[regexp {SIGNOFF_CORNER|SIGNOFF_ROLE} $condition]} {
                fail "the condition depends on the sign-off corner's name: $condition"
            }
            if {[uplevel #0 [list expr $condition]]} {
                resolve [join [lmap body_line [split [string trim $body] "\n"] {string trim $body_line}] "\n"]
            }
        } else {
            uplevel #0 $text
            lappend ::output [expand $text]
        }
    }
}

set in [open $source_sdc]
set script [read $in]
close $in
resolve $script

# Keep one blank line where removed commands leave several
set lines [list "# Generated by flow/views_sdc.tcl from $source_sdc for the $mode mode at the $corner corner. Do not edit."]
foreach line $output {
    if {$line eq "" && [lindex $lines end] eq ""} {
        continue
    }
    lappend lines $line
}
set text [string trimright [join $lines "\n"]]\n

# Stop on anything that a chip flow without the sign-off tool cannot read
foreach {pattern meaning} {
    {\$} "a variable"
    {\{\*\}} "an expansion"
    {(?n)^\s*(source|if|set)\s} "a source, if or set command"
    {env\(|info exists|SIGNOFF} "a condition on the environment"
    {at_mean_arrival|mean_clock_arrival|clock_arrival} "a call to the sign-off helper"
} {
    foreach line [split $text "\n"] {
        if {[string index [string trim $line] 0] ne "#" && [regexp $pattern $line]} {
            fail "the views SDC would still hold $meaning: $line"
        }
    }
}
set out [open $target.new w]
puts -nonewline $out $text
close $out
file rename -force $target.new $target
set references [regexp -all -- {-reference_pin} $text]
puts "\[views_sdc\] $mode $corner: wrote $target, [llength [split $text "\n"]] lines, $references port delays with a reference pin"
