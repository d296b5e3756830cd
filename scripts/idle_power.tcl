# Standard-cell power of one activity window

package require json

# Read the cells, with the Liberty that every stage and sign-off read, and the SRAMs at the typical corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner typ_1p20V_25C
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_$corner.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
set database $::env(POWER_DB)
read_db $database
set block [ord::get_db_block]

# Read or extract the parasitics of a routed layout, else estimate them from placement as the flow does
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed > 0} {
    set spef $::env(POWER_SPEF)
    if {$spef ne ""} {
        read_spef $spef
        puts "parasitics: $spef"
    } else {
        set rules [file join [file dirname $::env(RC_TCL)] rcx_patterns.rules]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        puts "parasitics: extracted with $rules"
    }
} else {
    source $::env(RC_TCL)
    if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
        set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    }
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# Read the functional constraints, with propagated clocks once buffers carry the clocks
read_sdc $::env(SDC_FUNC)
set repeater_masters {}
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set repeater_masters [get_name $lib_cell] 1
    }
}
set clock_repeaters 0
foreach cell [get_cells *] {
    if {![dict exists $repeater_masters [get_property $cell ref_name]]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[llength [get_property $pin clocks]] > 0} {
            incr clock_repeaters
        }
    }
}
if {$clock_repeaters > 0} {
    set_propagated_clock [all_clocks]
    puts "clocks: propagated through $clock_repeaters buffers and inverters"
} else {
    puts "clocks: ideal, since no buffer carries a clock"
}

# Annotate the window's activity
set window $::env(POWER_WINDOW)
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Give the loads of the clock port nets the activity of their clocks. Verilator records no falling edge of the bench's clk,
# because the process that drives it flags the trace only after the rising edge, so the dump shows that net as
# still. The bench runs both clocks freely at the SDC periods in both windows, and every net behind the port
# net, gated clocks included, is recorded correctly.
foreach clock [all_clocks] {
    set density [expr {2.0 / [get_property $clock period]}]
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        set loads [get_pins -of_objects [get_nets $name]]
        set_power_activity -pins $loads -density $density -duty 0.5
        puts [format "clock %s: port net %s and %d pins at %.4f transitions per ns" [get_name $clock] $name \
            [llength $loads] $density]
    }
}
utl::redirectStringBegin
report_activity_annotation
set annotation [utl::redirectStringEnd]
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        if {$source eq "unannotated"} {
            incr unannotated $count
        } else {
            incr annotated $count
        }
    } elseif {[string trim $line] ne ""} {
        error "unparsed line of the annotation report: $line"
    }
}
if {$annotated + $unannotated == 0} {
    error "the annotation report counts no pins"
}
puts [format "window %s: %d of %d pins annotated (%.2f%%)" $window $annotated [expr {$annotated + $unannotated}] \
    [expr {100.0 * $annotated / ($annotated + $unannotated)}]]

# Report power by group, and the SRAMs apart
report_power -digits 4
set report_file [file join $::env(POWER_OUT) $window.power.json]
report_power -format json -digits 6 > $report_file
set file [open $report_file]
set groups [json::json2dict [read $file]]
close $file
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
report_power -instances $srams -digits 4
set sram_total 0.0
foreach sram $srams {
    lassign [sta::instance_power $sram [sta::cmd_scene]] internal switching leakage total
    set sram_total [expr {$sram_total + $total}]
}
set total [dict get $groups Total total]
set macro [dict get $groups Macro total]
puts [format "window %s: total %.4e W, SRAM macros %.4e W (%d instances), macro group %.4e W" \
    $window $total $sram_total [llength $srams] $macro]
if {abs($macro - $sram_total) > 0.01 * max($macro, 1e-12)} {
    error "the macro group and the SRAM instances differ"
}
puts [format "POWER %s standard_cell_W %.6e annotated_pct %.2f" $window [expr {$total - $macro}] \
    [expr {100.0 * $annotated / ($annotated + $unannotated)}]]
