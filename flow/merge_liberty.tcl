#!/usr/bin/env tclsh
# Liberty merge of the derate split

if {[llength $argv] != 7} {
    puts stderr "usage: merge_liberty.tcl MODEL.lib DERATED.tsv PLAIN.tsv OUTPUTS.tsv CONDITIONS OUT.lib OUT_EARLY.lib"
    exit 2
}
lassign $argv model_file derated_file plain_file outputs_file conditions_file out_file early_file

proc fail {message} {
    puts "\[merge\] FAIL $message"
    exit 1
}

proc read_lines {file} {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    set in [open $file]
    set lines [split [string trimright [read $in] "\n"] "\n"]
    close $in
    return $lines
}

# Read the measured constraints, keyed by pin, clock pin, clock edge, check and input transition
proc read_constraints {file} {
    set table {}
    foreach line [read_lines $file] {
        set fields [split $line "\t"]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fail "$file: cannot parse \"$line\""
        }
        dict set table [lrange $fields 0 4] [lindex $fields 5]
    }
    if {[dict size $table] == 0} {
        fail "$file holds no constraint"
    }
    return $table
}

set derated [read_constraints $derated_file]
set plain [read_constraints $plain_file]

# Read the latest and earliest clock-to-output delays, keyed by pin, clock pin, clock edge and output transition
set outputs {}
foreach line [read_lines $outputs_file] {
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 4]]
        || ![string is double -strict [lindex $fields 5]]} {
        fail "$outputs_file: cannot parse \"$line\""
    }
    dict set outputs [lrange $fields 0 3] [lrange $fields 4 5]
}
set conditions {}
foreach line [read_lines $conditions_file] {
    lassign [split $line "\t"] key value
    dict set conditions $key $value
}
foreach key {corner database libraries sdc clocks parasitics parasitics_kind share_slews} {
    if {![dict exists $conditions $key]} {
        fail "$conditions_file gives no $key"
    }
}

# Replace each setup and hold value of the model with the derated one. The model's own value must equal the
# measurement without derates, which holds the measurement to write_timing_model's method.
proc replace_constraints {group pin related check clock_edge} {
    global derated plain used replaced largest_offset model_file
    set result {}
    set input_rf ""
    foreach line $group {
        if {[regexp {^\s*(rise|fall)_constraint\s*\(\s*scalar\s*\)} $line -> input_rf]} {
        } elseif {[regexp {^(\s*values\s*\(\s*")([-0-9.eE+]+)("\s*\)\s*;\s*)$} $line -> head value tail]} {
            set key [list $pin $related $clock_edge $check $input_rf]
            if {![dict exists $derated $key] || ![dict exists $plain $key]} {
                fail "no measured $check constraint for $key"
            }
            set offset [expr {abs($value - [dict get $plain $key])}]
            set largest_offset [expr {max($largest_offset, $offset)}]
            if {$offset > 0.001} {
                fail "$key: the model holds $value ns and the measurement without derates [dict get $plain $key] ns"
            }
            set line [format "%s%.5f%s" $head [dict get $derated $key] $tail]
            dict set used $key 1
            incr replaced
        }
        lappend result $line
    }
    return $result
}

# Read a clock-to-output table at one load by linear interpolation, and give the slope there too
proc table_at {loads delays load} {
    set last [expr {[llength $loads] - 1}]
    set index 1
    while {$index < $last && [lindex $loads $index] < $load} {
        incr index
    }
    set load_0 [lindex $loads [expr {$index - 1}]]
    set load_1 [lindex $loads $index]
    set delay_0 [lindex $delays [expr {$index - 1}]]
    set slope [expr {([lindex $delays $index] - $delay_0) / ($load_1 - $load_0)}]
    return [list [expr {$delay_0 + $slope * ($load - $load_0)}] $slope]
}

# Shift a clock-to-output arc to the earliest arrival, for the view of minimum delays. The model's table runs
# over the whole load of the driver, and the pin's capacitance holds the block's own net, which the chip adds to
# its load. The measured arrival was taken at that net alone, so it must equal the table at the pin's
# capacitance, within the delay that the capacitance's last printed digit spans.
proc earliest_arc {group pin pin_capacitance related clock_edge} {
    global outputs outputs_used earliest_added largest_spread largest_arc_offset
    set twin {}
    set output_rf ""
    set loads {}
    foreach line $group {
        if {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> output_rf]} {
            set loads {}
        } elseif {[regexp {^\s*(rise|fall)_transition\s*\(} $line]} {
            set output_rf ""
        } elseif {$output_rf ne "" && [regexp {^\s*index_1\s*\(\s*"([-0-9.eE+, ]+)"\s*\)} $line -> axis]} {
            set loads [split [string map {" " ""} $axis] ","]
        } elseif {$output_rf ne "" && [regexp {^(\s*values\s*\(\s*")([-0-9.eE+, ]+)("\s*\)\s*;\s*)$} $line -> head values tail]} {
            set key [list $pin $related $clock_edge $output_rf]
            if {![dict exists $outputs $key]} {
                fail "no measured clock-to-output delay for $key"
            }
            lassign [dict get $outputs $key] latest earliest
            set delays [split [string map {" " ""} $values] ","]
            if {[llength $loads] < 2 || [llength $loads] != [llength $delays]} {
                fail "$key: the model's table has [llength $delays] delays over [llength $loads] loads"
            }
            lassign [table_at $loads $delays $pin_capacitance] modelled slope
            set offset [expr {abs($modelled - $latest)}]
            set largest_arc_offset [expr {max($largest_arc_offset, $offset)}]
            if {$offset > 0.0005 + abs($slope) * 0.00005 || $earliest > $latest + 0.0005} {
                fail [format "%s: the model gives %.5f ns at its pin's %.4f pF against a latest of %.5f ns and an earliest of %.5f ns" \
                    $key $modelled $pin_capacitance $latest $earliest]
            }
            set spread [expr {$latest - $earliest}]
            set largest_spread [expr {max($largest_spread, $spread)}]
            set line $head[join [lmap value [split $values ","] {format %.5f [expr {$value - $spread}]}] ","]$tail
            dict set outputs_used $key 1
        }
        lappend twin $line
    }
    incr earliest_added
    return $twin
}

set output {}
set early_output {}
set pin ""
set replaced 0
set earliest_added 0
set largest_offset 0.0
set largest_spread 0.0
set largest_arc_offset 0.0
set used {}
set outputs_used {}
set lines [read_lines $model_file]
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        set pin_capacitance ""
        lappend output $line
        lappend early_output $line
        continue
    }
    if {$pin ne ""} {
        regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> pin_capacitance
    }
    if {![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        lappend output $line
        lappend early_output $line
        continue
    }

    # Take the whole timing group
    set group [list $line]
    set depth 1
    while {$depth > 0} {
        incr index
        if {$index >= [llength $lines]} {
            fail "$model_file ends inside a timing group of $pin"
        }
        set line [lindex $lines $index]
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        lappend group $line
    }
    set related ""
    set type ""
    foreach line $group {
        regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
        regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type
    }
    if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check edge]} {
        set clock_edge [expr {$edge eq "rising" ? "rise" : "fall"}]
        set merged [replace_constraints $group $pin $related $check $clock_edge]
        lappend output {*}$merged
        lappend early_output {*}$merged
    } elseif {[regexp {^(rising|falling)_edge$} $type -> edge]} {
        set clock_edge [expr {$edge eq "rising" ? "rise" : "fall"}]
        lappend output {*}$group
        if {![string is double -strict $pin_capacitance]} {
            fail "$model_file gives no capacitance for the output $pin"
        }
        lappend early_output {*}[earliest_arc $group $pin $pin_capacitance $related $clock_edge]
    } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
        lappend output {*}$group
        lappend early_output {*}$group
    } else {
        fail "$model_file: timing type \"$type\" of $pin is not handled"
    }
}
if {$replaced == 0} {
    fail "$model_file has no setup or hold arc"
}
dict for {key value} $derated {
    if {![dict exists $used $key]} {
        fail "the derated constraint $key has no arc in the model"
    }
}
dict for {key value} $outputs {
    if {![dict exists $outputs_used $key]} {
        fail "the clock-to-output delay $key has no arc in the model"
    }
}
if {![regexp {^\s*library\s*\(} [lindex $output 0]]} {
    fail "$model_file does not begin with its library group"
}

# Declare the supplies as power and ground pins at the corner's voltage. write_timing_model lists them as inputs.
proc declare_supplies {lines} {
    global model_file
    set text [join $lines "\n"]
    if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
        fail "$model_file gives no nominal voltage"
    }
    foreach {supply type level} [list VSS primary_ground 0.0 VDD primary_power $voltage] {
        set pattern "\n(\\s*)pin\\(\"$supply\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : \[0.\]+;\n\\s*\\}"
        if {![regexp $pattern $text match indent]} {
            fail "$model_file has no plain supply pin $supply"
        }
        set replacement "\n${indent}pg_pin(\"$supply\") {\n${indent}  voltage_name : \"$supply\";\n${indent}  pg_type : $type;\n${indent}}"
        set text [string map [list $match $replacement] $text]
        set map_line [format "  voltage_map (%s, %s);" $supply $level]
        regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$map_line\n" text
    }
    return $text
}

# Write the merged views under a header that says how they were made
proc write_view {file lines role} {
    global conditions
    set out [open $file w]
    puts $out "/*"
    puts $out " * Salina-RB timing model, corner [dict get $conditions corner], $role."
    puts $out " * Generated by flow/merge_liberty.tcl from the parts that flow/liberty.tcl wrote in one OpenROAD session"
    puts $out " * with this corner's Liberty files alone. Do not edit."
    puts $out " *"
    puts $out " * The setup and hold constraints of the inputs were timed with the sign-off derates of the SDC, so that the"
    puts $out " * data path and the clock path inside the block each carry their own side. Apply no derate to them."
    puts $out " * The clock-to-output arcs carry no derate. Apply the chip's late and early cell derates to them, as to any"
    puts $out " * cell. The library's pin capacitance ranges make the earliest arrival shorter than the latest by more than"
    puts $out " * a derate gives, so this view comes in two files that hold the same constraints: salina_rb6_CORNER.lib with"
    puts $out " * the latest clock-to-output delays, for maximum delays, and salina_rb6_CORNER_early.lib with the earliest,"
    puts $out " * for minimum delays (read_liberty -max and -min)."
    puts $out " * The capacitance of each output pin is the block's own net, and its clock-to-output tables run over the"
    puts $out " * driver's whole load, that net included, so the chip's load adds to the pin's capacitance."
    puts $out " * Each share input was driven with the slew of its twin share output driving the share input's own net,"
    puts $out " * as the neighbour in the row drives it, and every other input with an ideal edge."
    puts $out " *"
    puts $out " * database: [dict get $conditions database]"
    puts $out " * libraries: [dict get $conditions libraries]"
    puts $out " * constraints: [dict get $conditions sdc]"
    puts $out " * clocks: [dict get $conditions clocks]"
    puts $out " * parasitics: [dict get $conditions parasitics] ([dict get $conditions parasitics_kind])"
    puts $out " * share input slews: [dict get $conditions share_slews]"
    puts $out " */"
    set text [declare_supplies $lines]
    if {$role ne "latest clock-to-output delays"} {
        regsub {^(\s*library\s*\(\s*)([^ )]+)} $text {\1\2_early} text
    }
    puts $out $text
    close $out
}
write_view $out_file $output "latest clock-to-output delays"
write_view $early_file $early_output "earliest clock-to-output delays"
puts [format "\[merge\] %s: %d setup and hold values replaced by derated ones, model within %.5f ns of the plain measurement" \
    $out_file $replaced $largest_offset]
puts [format "\[merge\] %s: %d clock-to-output arcs within %.5f ns of the latest arrival at their pins' own load" \
    $out_file $earliest_added $largest_arc_offset]
puts [format "\[merge\] %s: %d clock-to-output arcs at the earliest arrival, up to %.3f ns before the latest" \
    $early_file $earliest_added $largest_spread]
