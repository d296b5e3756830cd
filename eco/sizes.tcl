# Sizes fitted in place, for the ECO's import and its check-and-mend round. A cell that a repair resized takes the
# largest size of its function, from its floor up to the repair's choice, that fits its site beside the cells that
# stay, so that the legalizer need not move it. The floor is the size that the cell had before the repair, or the
# smallest of its function where that is not known; a cell whose floor does not fit either keeps its floor.

# The function and drive of a master, as {stem size}; size 0 for a master without a drive suffix
proc size_of {master} {
    if {[regexp {^(.*)_([0-9]+)$} [$master getName] -> stem size]} {
        return [list $stem $size]
    }
    return [list [$master getName] 0]
}

# Fit each cell of cells in place. floors: instance name to the master name of its floor. stays: the names of the
# instances that keep their places and sizes; macros and placement blockages always count. Returns the number of
# cells that keep the repair's size, that take a smaller one, and the list of those at their floor.
proc fit_in_place {cells floors stays} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set obstacles {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set fitting [dict create]
    foreach inst $cells {
        dict set fitting [$inst getName] $inst
    }
    # Each cell to fit holds its floor's width until its turn
    set floor_of [dict create]
    foreach inst $cells {
        set master [$inst getMaster]
        lassign [size_of $master] stem size
        set floor ""
        if {[dict exists $floors [$inst getName]]} {
            set floor [$db findMaster [dict get $floors [$inst getName]]]
        } else {
            foreach other [[$master getLib] getMasters] {
                lassign [size_of $other] other_stem other_size
                if {$other_stem eq $stem && $other_size > 0
                        && ($floor eq "" || $other_size < [lindex [size_of $floor] 1])} {
                    set floor $other
                }
            }
        }
        if {$floor eq "" || $floor eq "NULL"} {
            set floor $master
        }
        dict set floor_of [$inst getName] $floor
    }
    set occupied [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {[dict exists $fitting $name]} {
            dict lappend occupied [$box yMin] \
                [list [$box xMin] [expr {[$box xMin] + [[dict get $floor_of $name] getWidth]}] $name]
        } elseif {[dict exists $stays $name]} {
            dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $name]
        }
    }
    set kept 0
    set reduced 0
    set floored {}
    foreach inst $cells {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set chosen [$inst getMaster]
        set floor [dict get $floor_of $name]
        lassign [size_of $chosen] stem chosen_size
        lassign [size_of $floor] floor_stem floor_size
        set candidates [list $chosen]
        if {$floor_stem eq $stem} {
            foreach master [[$chosen getLib] getMasters] {
                lassign [size_of $master] other_stem size
                if {$other_stem eq $stem && $size >= $floor_size && $size < $chosen_size} {
                    lappend candidates $master
                }
            }
        }
        set candidates [lsort -command {apply {{a b} {expr {[lindex [size_of $b] 1] - [lindex [size_of $a] 1]}}}} \
            $candidates]
        set fitted $floor
        foreach master $candidates {
            set right [expr {$x + [$master getWidth]}]
            set top [expr {$y + [$master getHeight]}]
            set fits 0
            foreach range [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
                if {$x >= [lindex $range 0] && $right <= [lindex $range 1]} {
                    set fits 1
                }
            }
            foreach span [expr {$fits && [dict exists $occupied $y] ? [dict get $occupied $y] : {}}] {
                lassign $span left end other
                if {$other ne $name && $left < $right && $end > $x} {
                    set fits 0
                    break
                }
            }
            foreach box [expr {$fits ? $obstacles : {}}] {
                lassign $box x1 y1 x2 y2
                if {$x1 < $right && $x2 > $x && $y1 < $top && $y2 > $y} {
                    set fits 0
                    break
                }
            }
            if {$fits} {
                set fitted $master
                break
            }
        }
        if {$fitted ne $chosen} {
            $inst swapMaster $fitted
        }
        if {$fitted eq $chosen} {
            incr kept
        } elseif {$fitted eq $floor} {
            lappend floored $inst
        } else {
            incr reduced
        }
        set spans {}
        foreach span [dict get $occupied $y] {
            if {[lindex $span 2] eq $name} {
                set span [list $x [expr {$x + [$fitted getWidth]}] $name]
            }
            lappend spans $span
        }
        dict set occupied $y $spans
    }
    return [list $kept $reduced $floored]
}
