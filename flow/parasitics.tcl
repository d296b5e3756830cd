# Parasitics of the routed block

set_thread_count $::env(VIEWS_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set record [file join $::env(VIEWS_WORK) parasitics.txt]

# Skip a database without signal wires, and remove the SPEF of an earlier one
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    foreach {corner scale} $::env(RC_SCALES) {
        file delete [file join $::env(VIEWS_BUILD) ${::env(TOP)}_$corner.spef]
    }
    set out [open $record w]
    puts $out "\[parasitics\] no SPEF: $::env(FINAL_ODB) has no routed signal net, so each Liberty view rests on parasitics estimated from placement"
    close $out
    puts "\[parasitics\] $::env(FINAL_ODB) has no routed signal net, SPEF skipped"
    exit 0
}
puts "\[parasitics\] $routed routed signal nets"

# Extract with the kit's nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Scale the capacitance to each corner and write its SPEF. adjust_rc takes its factors against the extraction
# itself and keeps track of what it applied before, so each corner passes its own scale.
set lines {}
set nominal {}
foreach {corner scale} $::env(RC_SCALES) {
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    set spef [file join $::env(VIEWS_BUILD) ${::env(TOP)}_$corner.spef]
    write_spef $spef

    # Sum the nets' capacitance as written
    set in [open $spef]
    set total 0.0
    while {[gets $in line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set total [expr {$total + [lindex $line 2]}]
        }
    }
    close $in
    lappend nominal [expr {$total / $scale}]
    lappend lines [format "\[parasitics\] %s: capacitance scaled by %.2f, %.1f pF in all nets, %s" $corner $scale $total $spef]
}
puts [join $lines "\n"]

# Check that each SPEF holds its own scale of one extraction
set low [tcl::mathfunc::min {*}$nominal]
set high [tcl::mathfunc::max {*}$nominal]
if {$high > 1.002 * $low} {
    utl::error VIEWS 20 [format "the SPEFs hold %.1f to %.1f pF once their scales are divided out" $low $high]
}
set out [open $record w]
puts $out [join $lines "\n"]
puts $out [format "\[parasitics\] every corner holds its scale of %.1f pF extracted" $low]
close $out
puts [format "\[parasitics\] every corner holds its scale of %.1f pF extracted" $low]
