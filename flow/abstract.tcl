# Abstract LEF of the block

set_thread_count $::env(VIEWS_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_db $::env(FINAL_ODB)

# Write the abstract. Every layer that the block uses is blocked over the whole outline, so the chip routes over
# the block on TopMetal2 alone.
set lef [file join $::env(VIEWS_BUILD) $::env(TOP).lef]
write_abstract_lef -bloat_occupied_layers $lef

# Collect each pin's shapes, and stop on a shape on TopMetal2
set in [open $lef]
set shapes {}
set uses {}
set blocked {}
set section ""
while {[gets $in line] >= 0} {
    if {[string match "*TopMetal2*" $line]} {
        utl::error VIEWS 12 "the abstract has a shape on TopMetal2, which is left to the chip"
    }
    if {[regexp {^  SIZE (\S+) BY (\S+) ;} $line -> width height]} {
    } elseif {[regexp {^  PIN (\S+)$} $line -> section]} {
        dict set shapes $section {}
    } elseif {[regexp {^  OBS$} $line]} {
        set section OBS
    } elseif {[regexp {^  END} $line]} {
        set section ""
    } elseif {$section ne "" && [regexp {^\s+USE (\S+) ;} $line -> use]} {
        dict set uses $section $use
    } elseif {$section ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        if {$section eq "OBS" && $layer ni $blocked} {
            lappend blocked $layer
        }
    } elseif {$section ni {"" OBS} && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        dict lappend shapes $section [list $layer $x1 $y1 $x2 $y2]
    }
}
close $in

# Count the pins by layer
set pins {}
dict for {pin boxes} $shapes {
    foreach layer [lsort -unique [lmap box $boxes {lindex $box 0}]] {
        dict incr pins $layer
    }
}
set ports [llength [[ord::get_db_block] getBTerms]]
puts "\[abstract\] $lef: [dict size $shapes] pins for $ports ports, pins by layer $pins, blocked layers $blocked"
if {[dict size $shapes] != $ports} {
    utl::error VIEWS 10 "the abstract holds [dict size $shapes] pins, and the block has $ports ports"
}

# Check that the supplies are TopMetal1 straps alone
foreach supply {VDD VSS} {
    set layers [lsort -unique [lmap box [dict get $shapes $supply] {lindex $box 0}]]
    if {$layers ne "TopMetal1"} {
        utl::error VIEWS 11 "$supply has shapes on [join $layers {, }] in the abstract, and only TopMetal1 straps are planned"
    }
    puts "\[abstract\] $supply: [llength [dict get $shapes $supply]] TopMetal1 straps"
}

# Find the edge that each signal shape lies on, and check its layer: Metal4 on the north and south edges, Metal3
# on the west and east edges
set edge_layers [dict create north $::env(EDGE_PIN_LAYER) south $::env(EDGE_PIN_LAYER) \
    west $::env(SIDE_PIN_LAYER) east $::env(SIDE_PIN_LAYER)]
set sides {}
set wrong {}
set near 0.001
dict for {pin boxes} $shapes {
    if {[dict get $uses $pin] ne "SIGNAL"} {
        continue
    }
    set pin_sides {}
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        set edges {}
        if {abs($y2 - $height) < $near} { lappend edges north }
        if {abs($y1) < $near} { lappend edges south }
        if {abs($x1) < $near} { lappend edges west }
        if {abs($x2 - $width) < $near} { lappend edges east }
        if {[llength $edges] != 1 || $layer ne [dict get $edge_layers [lindex $edges 0]]} {
            lappend wrong "$pin ($layer, edges [join $edges /])"
        }
        lappend pin_sides {*}$edges
    }
    set pin_sides [lsort -unique $pin_sides]
    if {[llength $pin_sides] == 1} {
        dict set sides $pin [lindex $pin_sides 0]
    } elseif {[lsearch $wrong "$pin *"] < 0} {
        lappend wrong "$pin (on edges [join $pin_sides /])"
    }
}
set counts [lmap side {north south west east} {
    format "%s %d on %s" $side [llength [lsearch -all [dict values $sides] $side]] [dict get $edge_layers $side]
}]
puts "\[abstract\] signal pins by edge: [join $counts {, }]"
if {[llength $wrong]} {
    utl::error VIEWS 13 "[llength $wrong] signal pins are off their edge's layer or on no single edge: [lrange $wrong 0 9]"
}

# Check that each slot of the share pin order holds its west and east pins at its height, and that every share
# port has a slot
set order [file join [file dirname $::env(FINAL_ODB)] share_pin_order.csv]
set in [open $order]
gets $in
set slots 0
set misplaced {}
set placed {}
while {[gets $in line] >= 0} {
    lassign [split $line ,] slot y west east layer
    foreach {pin side} [list $west west $east east] {
        dict set placed $pin 1
        if {![dict exists $sides $pin] || [dict get $sides $pin] ne $side} {
            lappend misplaced "$pin (slot $slot, not on the $side edge)"
            continue
        }
        set box [lindex [dict get $shapes $pin] 0]
        set centre [expr {([lindex $box 2] + [lindex $box 4]) / 2.0}]
        if {abs($centre - $y) > 0.005 || [lindex $box 0] ne $layer} {
            lappend misplaced "$pin (slot $slot at $y on $layer, pin at $centre on [lindex $box 0])"
        }
    }
    incr slots
}
close $in
foreach pin [dict keys $sides] {
    if {[regexp {^sh[we]_} $pin] && ![dict exists $placed $pin]} {
        lappend misplaced "$pin (in no slot)"
    }
}
if {$slots == 0 || [llength $misplaced]} {
    utl::error VIEWS 14 "$order does not match the abstract's share pins: [lrange $misplaced 0 9]"
}
puts "\[abstract\] $order: $slots slots, each west and east pin at its slot's height"
