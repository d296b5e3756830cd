#!/usr/bin/env tclsh
# Share link wires of the abutted row

if {[llength $argv] != 4} {
    puts stderr "usage: row_wires.tcl BLOCK_LEF TECH_LEF LINK_TABLE WIRE_TABLE"
    exit 2
}
lassign $argv block_lef tech_lef link_file wire_file

proc fail {message} {
    puts "\[row\] FAIL $message"
    exit 1
}

# Read the outline and the pin shapes of salina_rb6
set in [open $block_lef]
set macro ""
set pin ""
set layer ""
set width ""
set shapes {}
while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1] }
        SIZE {
            if {$macro eq "salina_rb6"} {
                if {![regexp {^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;$} [string trim $line] -> width height]} {
                    fail "$block_lef: cannot read '[string trim $line]'"
                }
            }
        }
        PIN { set pin [lindex $words 1] }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$macro eq "salina_rb6" && $pin ne ""} {
                if {![regexp {^RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;$} [string trim $line] -> x0 y0 x1 y1]} {
                    fail "$block_lef: cannot read '[string trim $line]' of pin $pin"
                }
                dict lappend shapes $pin [list $layer $x0 $y0 $x1 $y1]
            }
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}
close $in
if {$width eq ""} {
    fail "$block_lef holds no SIZE of salina_rb6"
}
puts "\[row\] $block_lef: salina_rb6 is $width by $height um with [dict size $shapes] pins, placed at x = [join [lmap index {0 1 2 3} {format %.2f [expr {$index * $width}]}] {, }] um"

# Read the resistance and capacitance of each routing layer from the kit
set in [open $tech_lef]
set layer ""
set rc {}
while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        LAYER { set layer [lindex $words 1] }
        RESISTANCE {
            if {[lindex $words 1] eq "RPERSQ"} {
                dict set rc $layer sheet [lindex $words 2]
            }
        }
        CAPACITANCE {
            if {[lindex $words 1] eq "CPERSQDIST"} {
                dict set rc $layer area [lindex $words 2]
            }
        }
        EDGECAPACITANCE { dict set rc $layer edge [lindex $words 1] }
    }
}
close $in

# Place a shape of an instance
proc placed {shape index} {
    global width
    lassign $shape layer x0 y0 x1 y1
    set offset [expr {$index * $width}]
    return [list $layer [expr {$x0 + $offset}] $y0 [expr {$x1 + $offset}] $y1]
}

# Find each link bit's pins in the row and model the wire between them. The wire runs on the pins' layer from the
# centre of the driver's pin shape to the centre of the receiver's, as wide as the narrower pin, with the kit's sheet
# resistance and area and edge capacitance. The block's extraction already holds the pin shapes, so this errs long
# by about one pin length. Pins that do not touch at the abutment leave the share net open, and the run stops.
set in [open $link_file]
gets $in header
if {$header ne "link\tnet\tdriver\tdriver_pin\treceiver\treceiver_pin\treceiver_used"} {
    fail "$link_file: unexpected header '$header'"
}
set out [open $wire_file w]
puts $out "link\tnet\tlayer\tlength_um\twidth_um\tgap_um\tresistance_kohm\tcapacitance_pf"
set count 0
set longest 0.0
set worst_gap 0.0
set layers {}
while {[gets $in line] >= 0} {
    lassign [split $line "\t"] link net driver driver_pin receiver receiver_pin used
    foreach pin [list $driver_pin $receiver_pin] {
        if {![dict exists $shapes $pin]} {
            fail "$block_lef has no shape for pin $pin"
        }
    }
    set driver_index [string range $driver [string length u_sector_] end]
    set receiver_index [string range $receiver [string length u_sector_] end]

    # Take the closest pair of shapes on one layer
    set best ""
    foreach driver_shape [dict get $shapes $driver_pin] {
        foreach receiver_shape [dict get $shapes $receiver_pin] {
            lassign [placed $driver_shape $driver_index] layer_a ax0 ay0 ax1 ay1
            lassign [placed $receiver_shape $receiver_index] layer_b bx0 by0 bx1 by1
            if {$layer_a ne $layer_b} {
                continue
            }
            set gap_x [expr {max(0.0, max($ax0, $bx0) - min($ax1, $bx1))}]
            set gap_y [expr {max(0.0, max($ay0, $by0) - min($ay1, $by1))}]
            set gap [expr {$gap_x + $gap_y}]
            set length [expr {abs(($ax0 + $ax1 - $bx0 - $bx1) / 2.0) + abs(($ay0 + $ay1 - $by0 - $by1) / 2.0)}]
            set narrow [expr {min($ax1 - $ax0, $ay1 - $ay0, $bx1 - $bx0, $by1 - $by0)}]
            if {$best eq "" || $gap < [lindex $best 1] || ($gap == [lindex $best 1] && $length < [lindex $best 2])} {
                set best [list $layer_a $gap $length $narrow]
            }
        }
    }
    if {$best eq ""} {
        fail "link $link: $driver/$driver_pin and $receiver/$receiver_pin have no shape on a common layer"
    }
    lassign $best layer gap length narrow
    if {$gap > 0.0005} {
        fail "link $link: $driver/$driver_pin and $receiver/$receiver_pin are [format %.3f $gap] um apart in the abutted row, so the share net is open"
    }
    foreach key {sheet area edge} {
        if {![dict exists $rc $layer $key]} {
            fail "$tech_lef gives no $key value for $layer"
        }
    }
    set resistance [expr {[dict get $rc $layer sheet] * $length / $narrow / 1000.0}]
    set capacitance [expr {([dict get $rc $layer area] * $narrow + 2 * [dict get $rc $layer edge]) * $length}]
    puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.6g\t%.6g" $link $net $layer $length $narrow $gap $resistance $capacitance]
    set longest [expr {max($longest, $length)}]
    set worst_gap [expr {max($worst_gap, $gap)}]
    dict incr layers $layer
    incr count
}
close $in
close $out
puts "\[row\] $wire_file: $count link wires on [join [lmap {layer number} $layers {string cat "$layer ($number)"}] {, }],\
    every pin pair touching (largest gap [format %.3f $worst_gap] um), longest wire [format %.3f $longest] um"
