#!/usr/bin/env tclsh
# Liberty view without one share input arc

if {[llength $argv] < 2 || [llength $argv] > 4} {
    puts stderr "usage: row_missing_arc.tcl VIEW COPY \[PIN \[TIMING_TYPE\]\]"
    exit 2
}
lassign $argv source copy pin type
if {$pin eq ""} {
    set pin {shw_in_data[20]}
}
if {$type eq ""} {
    set type setup_rising
}

set in [open $source]
set lines [split [read $in] "\n"]
close $in

# Find the pin's group, then its timing group of the given type
set start [lsearch -exact $lines "    pin(\"$pin\") \{"]
if {$start < 0} {
    set start [lsearch -exact $lines "      pin(\"$pin\") \{"]
}
if {$start < 0} {
    puts stderr "row_missing_arc: $source has no pin $pin"
    exit 1
}
set first ""
set depth 0
for {set index $start} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set group $index
        set group_depth $depth
    }
    if {[regexp "^\\s*timing_type\\s*:\\s*$type\\s*;" $line] && [info exists group]} {
        set first $group
    }
    incr depth [regexp -all {\{} $line]
    incr depth [expr {-[regexp -all {\}} $line]}]
    if {$first ne "" && $depth == $group_depth} {
        set last $index
        break
    }
    if {$depth == 0 && $index > $start} {
        break
    }
}
if {$first eq "" || ![info exists last]} {
    puts stderr "row_missing_arc: pin $pin of $source has no $type arc"
    exit 1
}

# Write the copy without that group
set out [open $copy w]
puts -nonewline $out [join [lreplace $lines $first $last] "\n"]
close $out
puts "row_missing_arc: $copy is $source without the $type arc of $pin (lines [expr {$first + 1}] to [expr {$last + 1}])"
