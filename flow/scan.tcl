# Scan flop replacement
source flow/common.tcl

read_stage floorplan
set block [ord::get_db_block]

proc count_masters {} {
    set counts {}
    foreach inst [$::block getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    return $counts
}

# Replace flops before the power grid exists, since scan_replace crashes on this kit once it does
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix \
    -scan_enable_name_pattern scan_en -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
set before [count_masters]
scan_replace
set after [count_masters]

# Report the swap and stop on any flop left without a scan twin
set left 0
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    set plain_count [expr {[dict exists $after $plain] ? [dict get $after $plain] : 0}]
    set scan_count [expr {[dict exists $after $scan] ? [dict get $after $scan] : 0}]
    puts "\[scan\] $plain: [expr {[dict exists $before $plain] ? [dict get $before $plain] : 0}] before, $plain_count after; $scan: $scan_count"
    incr left $plain_count
}
if {$left > 0} {
    utl::error FLW 30 "$left flops were not replaced by scan flops"
}

# Chain configuration for the stitching step
set file [open [file join $build scan_config.txt] w]
puts $file "max_chains $::env(SCAN_CHAINS)"
puts $file "clock_mixing clock_mix"
close $file

write_stage scan
