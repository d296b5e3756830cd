# Read check of a Liberty view

set file $::env(CHECK_LIBERTY)
sta::redirect_string_begin
set failed [catch {read_liberty $file} message]
set log [sta::redirect_string_end]
puts $log
if {$failed} {
    puts "\[check\] FAIL $file: $message"
    exit 1
}
if {[regexp -line {^\s*(Warning|Error|\[WARNING|\[ERROR)} $log]} {
    puts "\[check\] FAIL $file gave warnings while read"
    exit 1
}

# Count the pins and arcs of the cell
set cell [get_lib_cells */$::env(TOP)]
if {[llength $cell] != 1} {
    puts "\[check\] FAIL $file holds no cell $::env(TOP)"
    exit 1
}
set pins [llength [get_lib_pins -of_objects $cell]]
set arcs 0
foreach arc_set [$cell timing_arc_sets] {
    incr arcs
}
puts "\[check\] $file reads into OpenSTA without warnings: cell $::env(TOP) with $pins pins and $arcs arc sets"
