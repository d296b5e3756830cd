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
set lef [file join $::env(VIEWS_BUILD) salina_rb.lef]
write_abstract_lef -bloat_occupied_layers $lef

# Count the pins by layer and the blocked layers, and stop on a missing port or a shape on TopMetal2
set in [open $lef]
set pins {}
set pin_layers {}
set blocked {}
set section ""
while {[gets $in line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> section]} {
    } elseif {[regexp {^  OBS$} $line]} {
        set section OBS
    } elseif {[regexp {^  END} $line]} {
        set section ""
    } elseif {$section ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        if {$section eq "OBS"} {
            lappend blocked $layer
        } elseif {![dict exists $pin_layers $section] || $layer ni [dict get $pin_layers $section]} {
            dict lappend pin_layers $section $layer
            dict incr pins $layer
        }
    }
    if {[string match "*TopMetal2*" $line]} {
        utl::error VIEWS 12 "the abstract has a shape on TopMetal2, which is left to the chip"
    }
}
close $in
set ports [llength [[ord::get_db_block] getBTerms]]
puts "\[abstract\] $lef: [dict size $pin_layers] pins for $ports ports, pins by layer $pins, blocked layers $blocked"
if {[dict size $pin_layers] != $ports} {
    utl::error VIEWS 10 "the abstract holds [dict size $pin_layers] pins, and the block has $ports ports"
}
foreach supply {VDD VSS} {
    if {![dict exists $pin_layers $supply] || "TopMetal1" ni [dict get $pin_layers $supply]} {
        utl::error VIEWS 11 "$supply has no TopMetal1 shape in the abstract"
    }
}
