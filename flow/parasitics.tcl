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
        file delete [file join $::env(VIEWS_BUILD) salina_rb_$corner.spef]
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

# Scale the capacitance to each corner and write its SPEF. adjust_rc multiplies what the database holds, so
# each step applies the ratio to the previous corner.
set applied 1.0
set lines {}
foreach {corner scale} $::env(RC_SCALES) {
    set ratio [expr {$scale / $applied}]
    adjust_rc -res_factor 1.0 -cc_factor $ratio -gndc_factor $ratio
    set applied $scale
    set spef [file join $::env(VIEWS_BUILD) salina_rb_$corner.spef]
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
    lappend lines [format "\[parasitics\] %s: capacitance scaled by %.2f, %.1f pF in all nets, %s" $corner $scale $total $spef]
}
set out [open $record w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
