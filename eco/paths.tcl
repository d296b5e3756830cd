# The worst setup and hold paths through the ECO's new cells, at one corner in functional mode, for the run record.
# A new cell is one that release 1.1's database did not hold (the import's db_cells.txt). It times the ECO's final
# database with the views' SPEF of the corner and the functional SDC, as the hand-off views are timed.
# Environment: PATHS_ODB, PATHS_SPEF, PATHS_LIBS, PATHS_RELEASED (db_cells.txt), PATHS_CORNER, PATHS_COUNT.

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc constraints/salina_rb.func.sdc

set released [dict create]
set file [open $::env(PATHS_RELEASED)]
foreach name [split [string trim [read $file]] "\n"] {
    dict set released $name 1
}
close $file
set pins {}
set new_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $released [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    incr new_cells
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [sta::find_pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
        }
    }
}
if {[llength $pins] == 0} {
    error "no new cell with a connected output in $::env(PATHS_ODB)"
}
puts "\[paths\] $::env(PATHS_CORNER): $new_cells new cells, [llength $pins] output pins"
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count $::env(PATHS_COUNT) \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        error "no $side path through the new cells"
    }
    foreach end $ends {
        set path [$end path]
        set through 0
        foreach pin [$path pins] {
            if {[lsearch -exact $pins $pin] >= 0} {
                incr through
            }
        }
        puts [format "\[paths\] %s %s %.3f ns %s -> %s (%d new cells on the path)" $::env(PATHS_CORNER) \
            [expr {$side eq "max" ? "setup" : "hold"}] [expr {[$end slack] * 1e9}] \
            [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]] $through]
    }
}
