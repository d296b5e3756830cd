#!/usr/bin/env tclsh
# Comparison of the pair's boundary paths

if {[llength $argv] != 4} {
    puts stderr "usage: pair_compare.tcl CORNER VIEWS.tsv FLAT.tsv LIMIT_NS"
    exit 2
}
lassign $argv corner views_file flat_file limit

proc fail {message} {
    puts "\[pair\] FAIL $message"
    exit 1
}

# Read the paths of one run, keyed by check and boundary pin
proc read_paths {file} {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    set paths {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        set fields [split $line "\t"]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 2]]} {
            fail "$file: cannot parse \"$line\""
        }
        lassign $fields check pin slack start end launched
        if {!$launched} {
            fail "$file: the $check path into $pin starts at $start, outside the other instance"
        }
        dict set paths [list $check $pin] [list $slack $start $end]
    }
    close $in
    if {[dict size $paths] == 0} {
        fail "$file holds no boundary path"
    }
    return $paths
}

set views [read_paths $views_file]
set flat [read_paths $flat_file]

# Match the paths by check and boundary pin, and find the largest difference of slack
set failures 0
set rows {}
foreach key [lsort -unique [concat [dict keys $views] [dict keys $flat]]] {
    lassign $key check pin
    foreach {run paths} [list views $views flat $flat] {
        if {![dict exists $paths $key]} {
            puts "\[pair\] $corner: the $check path into $pin is missing in the $run run"
            incr failures
        }
    }
    if {[dict exists $views $key] && [dict exists $flat $key]} {
        set views_slack [lindex [dict get $views $key] 0]
        set flat_slack [lindex [dict get $flat $key] 0]
        lappend rows [list $check $pin $views_slack $flat_slack [expr {$views_slack - $flat_slack}]]
    }
}
foreach check {setup hold} {
    set matched [lsearch -all -inline -index 0 $rows $check]
    if {[llength $matched] == 0} {
        puts "\[pair\] $corner: no $check path is found in both runs"
        incr failures
        continue
    }
    set ranked [lsort -real -decreasing -index 0 [lmap row $matched {list [expr {abs([lindex $row 4])}] {*}$row}]]
    set worst [lindex $ranked 0 0]
    set over 0
    foreach row $ranked {
        if {[lindex $row 0] > $limit} {
            incr over
        }
    }
    set views_worst [tcl::mathfunc::min {*}[lmap row $matched {lindex $row 2}]]
    set flat_worst [tcl::mathfunc::min {*}[lmap row $matched {lindex $row 3}]]
    puts [format "\[pair\] %s %s: %d paths, worst slack %.3f ns from the views and %.3f ns flat" \
        $corner $check [llength $matched] $views_worst $flat_worst]
    puts "\[pair\]   pin                                  views    flat     difference"
    foreach row [lrange $ranked 0 4] {
        lassign $row - - pin views_slack flat_slack difference
        puts [format "\[pair\]   %-34s %8.3f %8.3f %8.3f" $pin $views_slack $flat_slack $difference]
    }
    puts [format "FIGURE pair_%s_%s_difference_ns %.3f" $corner $check $worst]
    if {$over > 0} {
        puts [format "\[pair\] %s %s: %d paths differ by more than %.3f ns" $corner $check $over $limit]
        incr failures
    }
}
if {$failures > 0} {
    puts "\[pair\] $corner: FAIL"
    exit 1
}
puts "\[pair\] $corner: every boundary path within $limit ns"
