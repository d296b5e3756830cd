# Pin placement

# List the ports that match a pattern, buses in ascending bit order
proc ports {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set bit -1
            regexp {^(.*)\[(\d+)\]$} $name -> base bit
            lappend found [list [regsub {\[\d+\]$} $name {}] $bit $name]
        }
    }
    return [lmap entry [lsort -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}

proc port_list {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[ports $pattern]
    }
    return $names
}

set placed_pins {}

# Place one pin with its centre at x, y on an edge of the die
proc put_pin {name layer x y} {
    if {[dict exists $::placed_pins $name]} {
        utl::error FLW 20 "pin $name placed twice"
    }
    set length 1.0
    set die [$::block getDieArea]
    if {$layer eq $::env(SIDE_PIN_LAYER)} {
        set size [list $length 0.2]
        set x [expr {$x == [$die xMin] ? $x + [dbu $length] / 2 : $x - [dbu $length] / 2}]
    } else {
        set size [list 0.2 $length]
        set y [expr {$y == [$die yMin] ? $y + [dbu $length] / 2 : $y - [dbu $length] / 2}]
    }
    place_pin -pin_name $name -layer $layer -location [list [um $x] [um $y]] -pin_size $size
    dict set ::placed_pins $name [list $layer $x $y]
}

set track_x [dbu $::env(TRACK_PITCH_X)]
set track_y [dbu $::env(TRACK_PITCH_Y)]
set die_x1 [[$block getDieArea] xMax]
set die_y1 [[$block getDieArea] yMax]

# Place each share port and its twin at the same height on the west and east edges, beside the ingest,
# so that an abutted neighbour's output lands on the matching input
set west_share [port_list {shw_out_valid shw_out_ready shw_out_data* shw_in_valid shw_in_ready shw_in_data*}]
set share_pitch [expr {3 * $track_y}]
set share_span [expr {[llength $west_share] * $share_pitch}]
set share_y0 [expr {$core_y0 + (($south_dbu - $share_span) / 2 / $track_y) * $track_y}]
set file [open [file join $build share_pin_order.csv] w]
puts $file "slot,y_um,west_pin,east_pin,layer"
set slot 0
foreach west $west_share {
    set east [string map {shw_out_ she_in_ shw_in_ she_out_} $west]
    if {[$block findBTerm $east] eq "NULL"} {
        utl::error FLW 21 "$west has no twin $east on the east edge"
    }
    set west_io [[$block findBTerm $west] getIoType]
    set east_io [[$block findBTerm $east] getIoType]
    if {$west_io eq $east_io} {
        utl::error FLW 22 "$west and its twin $east are both $west_io"
    }
    set y [expr {$share_y0 + $slot * $share_pitch}]
    put_pin $west $::env(SIDE_PIN_LAYER) 0 $y
    put_pin $east $::env(SIDE_PIN_LAYER) $die_x1 $y
    puts $file [format "%d,%.3f,%s,%s,%s" $slot [um $y] $west $east $::env(SIDE_PIN_LAYER)]
    incr slot
}
close $file
puts [format "\[pins\] %d share slots from %.2f to %.2f um on each side edge, order in share_pin_order.csv" \
    $slot [um $share_y0] [um [expr {$share_y0 + $share_span}]]]

# Pitch in tracks for a number of pins along a length, at most ten tracks
proc edge_pitch {count length} {
    set tracks [expr {min(10, $length / ($count * $::track_x))}]
    if {$tracks < 2} {
        utl::error FLW 23 "$count pins do not fit in [um $length] um"
    }
    return [expr {$tracks * $::track_x}]
}

proc snap_track_x {x} {
    return [expr {round(double($x) / $::track_x) * $::track_x}]
}

# Place answers to the west and requests to the east on the north edge
set north [port_list {ans_valid* ans_ready* ans_error* ans_tag* req_valid req_ready req_layer* req_tag* req_mask*}]
set pitch [edge_pitch [llength $north] [expr {$core_width - 2 * $step_x}]]
set x [snap_track_x [expr {$core_x0 + ($core_width - ([llength $north] - 1) * $pitch) / 2}]]
foreach name $north {
    put_pin $name $::env(EDGE_PIN_LAYER) $x $die_y1
    incr x $pitch
}
puts [format "\[pins\] %d north pins at a pitch of %.2f um" [llength $north] [um $pitch]]

# Place the clocks at the south centre, AXI4-Lite and the cluster input west of them, retire and scan east
set clocks [port_list {clk aclk}]
set south_west [port_list {s_axi_* aresetn clu_*}]
set south_east [port_list {rst_n ret_* test_mode scan_en scan_in* scan_out*}]
set longest [expr {max([llength $south_west], [llength $south_east]) + 2}]
set pitch [edge_pitch $longest [expr {$core_width / 2 - $step_x}]]
set centre [snap_track_x [expr {$core_x0 + $core_width / 2}]]
put_pin clk $::env(EDGE_PIN_LAYER) [expr {$centre - $pitch / 2 / $track_x * $track_x}] 0
put_pin aclk $::env(EDGE_PIN_LAYER) [expr {$centre + $pitch / 2 / $track_x * $track_x}] 0
set x [expr {$centre - $pitch / 2 / $track_x * $track_x - $pitch}]
foreach name [lreverse $south_west] {
    put_pin $name $::env(EDGE_PIN_LAYER) $x 0
    incr x -$pitch
}
set x [expr {$centre + $pitch / 2 / $track_x * $track_x + $pitch}]
foreach name $south_east {
    put_pin $name $::env(EDGE_PIN_LAYER) $x 0
    incr x $pitch
}
puts [format "\[pins\] %d south pins at a pitch of %.2f um, clocks at x = %.2f um" \
    [expr {[llength $south_west] + [llength $south_east] + 2}] [um $pitch] [um $centre]]

# Stop on any port left without a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed_pins [$bterm getName]]} {
        utl::error FLW 24 "port [$bterm getName] has no place on any edge"
    }
}
