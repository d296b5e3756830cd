# The ECO's check-and-mend rounds: release 1.1's stage (flow/eco.tcl) as released. With
# ECO_RELEASED_SIZES=in_place, its legalization keeps release 1.1's cells in their places: before each
# detailed_placement, a released cell that the round resized takes the largest size of its function, from its
# size before the round up to the round's choice, that fits its site (eco/sizes.tcl); the round's setup repair
# runs again with the cells that fell back to their former size held, its sizes are fitted the same way, and the
# cells are locked while the round's new cells are legalized around them. The round then reroutes and times the
# database as released, so its report holds the sizes as fitted. With move, the stage runs exactly as released.

source eco/sizes.tcl

if {$::env(ECO_RELEASED_SIZES) eq "in_place"} {
    set released_names [dict create]
    set file [open [file join $::env(FLOW_BUILD) db_cells.txt]]
    foreach name [split [string trim [read $file]] "\n"] {
        dict set released_names $name 1
    }
    close $file

    # Fit the sizes of the released cells that the round changed. A cell that legalize_changes locked as unchanged
    # but that a repair here resized is freed first, so that it is fitted (a released cell) or legalized (a new one).
    proc fit_round_sizes {before} {
        global released_names
        set cells {}
        set floors [dict create]
        set stays [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            set status [$inst getPlacementStatus]
            if {$status eq "LOCKED" && [dict exists $before $name]
                    && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
                $inst setPlacementStatus PLACED
                set status PLACED
            }
            if {$status in {LOCKED FIRM COVER}} {
                dict set stays $name 1
            } elseif {$status eq "PLACED" && [dict exists $released_names $name]} {
                lappend cells $inst
                if {[dict exists $before $name]} {
                    dict set floors $name [lindex [dict get $before $name] 0]
                }
            }
        }
        return [list $cells {*}[fit_in_place $cells $floors $stays]]
    }

    rename detailed_placement released_detailed_placement
    proc detailed_placement {args} {
        # legalize_changes holds each cell's master from before the round
        set before [dict create]
        if {[uplevel 1 {info exists cells_before}]} {
            set before [uplevel 1 {set cells_before}]
        }
        lassign [fit_round_sizes $before] cells kept reduced floored
        puts "\[eco\] released cells resized by the round: $kept keep the round's size in place, $reduced take a\
            smaller one that fits, [llength $floored] keep their size from before the round"
        # The round's setup repair runs again with the cells at their former size held, and its sizes are fitted
        if {[llength $floored] > 0} {
            set held [lmap inst $floored {sta::find_instance [string map {\\ {}} [$inst getName]]}]
            set_dont_touch $held
            repair_setup
            unset_dont_touch $held
            lassign [fit_round_sizes $before] cells kept reduced floored
            puts "\[eco\] after the repair again: $kept keep the round's size in place, $reduced take a smaller one\
                that fits, [llength $floored] keep their size from before the round"
        }
        foreach inst $cells {
            $inst setPlacementStatus LOCKED
        }
        set result [released_detailed_placement {*}$args]
        foreach inst $cells {
            $inst setPlacementStatus PLACED
        }
        return $result
    }
} elseif {$::env(ECO_RELEASED_SIZES) ne "move"} {
    utl::error FLW 138 "ECO_RELEASED_SIZES is $::env(ECO_RELEASED_SIZES), not move or in_place"
}

source flow/eco.tcl
