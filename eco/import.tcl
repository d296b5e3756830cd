# Functional ECO import
source flow/common.tcl

set start [clock seconds]
set out $::env(ECO_BUILD)
file mkdir $out
set fanout_limit 8
set lockup_master sg13g2_dllrq_1
set tie_masters {0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}}

proc say {message} {
    puts "\[eco\] $message"
    flush stdout
}

# Read the released database, with the standard-cell views that the flow's stages from the clock tree onwards
# and sign-off read
set ::env(SLOW_LIBS) $::env(ECO_SLOW_LIBS)
set ::env(FAST_LIBS) $::env(ECO_FAST_LIBS)
read_kit
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
say "read $::env(ECO_START_ODB): [llength [$block getInsts]] instances"

# Remove the filler cells
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
say "removed $fillers filler cells"

# Record the released cells and where they stand
set released [dict create]
set db_cells [file join $out db_cells.txt]
set file [open $db_cells w]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getLocation]
    puts $file [$inst getName]
}
close $file

# Compare the netlists and write the edit list. An edit list given in ECO_EDITS, such as one reviewed by hand,
# is applied as it stands.
set summary [file join $out cones_summary.txt]
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    set edits $::env(ECO_EDITS)
    set file [open $summary w]
    puts $file "edit list given: $edits"
    close $file
    say "applying the edit list $edits"
} else {
    set edits [file join $out edits.txt]
    file mkdir [file join $out cones]
    say "comparing $::env(ECO_BASE_NETLIST) with $::env(ECO_NETLIST)"
    if {[catch {exec python3 eco/cones.py --base $::env(ECO_BASE_NETLIST) --patched $::env(ECO_NETLIST) \
            --liberty {*}$::env(SLOW_LIBS) --scan-map $::env(SCAN_FLOP_MAP) --db-cells $db_cells \
            --work [file join $out cones] --edits $edits --summary $summary >@ stdout 2>@ stderr} message]} {
        utl::error FLW 101 "the cone comparison failed: $message"
    }
}

# Masters and pins
proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [master_name $inst]]
}

proc is_delay {inst} {
    return [string match sg13g2_dlygate* [master_name $inst]]
}

proc is_diode {iterm} {
    return [string match sg13g2_antenna* [master_name [$iterm getInst]]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Signal loads of a net, antenna diodes left out
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Connect and disconnect pins, keeping the names of the nets whose pins change
set touched [dict create]
proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

proc detach {iterm} {
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
}

proc find_iterm {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 102 "unknown instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 103 "$inst_name ([master_name $inst]) has no pin $pin"
    }
    return $iterm
}

# The net that an output pin drives, made if the pin is open
proc output_net {iterm} {
    if {[$iterm getNet] eq "NULL"} {
        set name "eco_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
        set net [odb::dbNet_create $::block $name]
        if {$net eq "NULL"} {
            utl::error FLW 104 "cannot create the net $name"
        }
        $iterm connect $net
        dict set ::touched $name 1
    }
    return [$iterm getNet]
}

# The net behind an input port's buffer
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 105 "unknown port $name"
    }
    set net [$bterm getNet]
    set loads [net_loads $net]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [output_net [output_iterm [[lindex $loads 0] getInst]]]
    }
    return $net
}

# A tie cell of its own for each cell pin that takes a constant
set ties 0
proc tie_net {value inst} {
    lassign [dict get $::tie_masters $value] master_name pin
    set master [$::db findMaster $master_name]
    set name "eco_tie_$::ties"
    incr ::ties
    dict incr ::added $master_name
    set tie [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    [$tie findITerm $pin] connect $net
    dict set ::touched "${name}_net" 1
    dict set ::placed_with $name $inst
    return $net
}

# The database net of a source of the edit list
proc source_net {source load_inst} {
    set kind [lindex $source 0]
    switch -- $kind {
        pin {
            return [output_net [find_iterm [lindex $source 1] [lindex $source 2]]]
        }
        port {
            return [port_net [lindex $source 1]]
        }
        const {
            return [tie_net [lindex $source 1] $load_inst]
        }
        net {
            set net [$::block findNet [lindex $source 1]]
            if {$net eq "NULL"} {
                utl::error FLW 106 "the edit list names an unknown net [lindex $source 1]"
            }
            return $net
        }
    }
    utl::error FLW 107 "unknown source $source in the edit list"
}

# Read the edit list
set lines {}
set file [open $edits]
while {[gets $file line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend lines $line
    }
}
close $file
say "[llength $lines] edits read from $edits"

# Create the new flops as scan flops
set new_flops {}
set added [dict create]
set placed_with [dict create]
foreach line $lines {
    if {[lindex $line 0] ne "flop"} {
        continue
    }
    lassign $line kind name master_name root
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 108 "no master $master_name in the database's libraries"
    }
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 109 "the new flop $name exists already"
    }
    odb::dbInst_create $block $master $name
    dict incr added $master_name
    lappend new_flops [list $name $root]
}
say "[llength $new_flops] new flops created"

# Create the cone cells and their output nets
set created 0
foreach line $lines {
    switch -- [lindex $line 0] {
        cell {
            lassign $line kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                utl::error FLW 110 "no master $master_name in the database's libraries"
            }
            if {[$block findInst $name] ne "NULL"} {
                utl::error FLW 111 "the instance $name exists already"
            }
            odb::dbInst_create $block $master $name
            dict incr added $master_name
            incr created
        }
        output {
            lassign $line kind name pin net_name
            if {[$block findNet $net_name] ne "NULL"} {
                utl::error FLW 112 "the net $net_name exists already"
            }
            set net [odb::dbNet_create $block $net_name]
            [find_iterm $name $pin] connect $net
            dict set touched $net_name 1
        }
    }
}
say "$created cone cells created"

# Connect the cone cells' inputs
foreach line $lines {
    if {[lindex $line 0] eq "input"} {
        lassign $line kind name pin
        set iterm [find_iterm $name $pin]
        attach $iterm [source_net [lrange $line 3 end] [$iterm getInst]]
    }
}

# Step back from an endpoint's pin over buffers and delay cells that serve it alone, so that pin buffers and hold
# cells stay in place
proc reconnection_pin {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [net_loads $net]] != 1 || [llength [$net getBTerms]] > 0} {
            return $iterm
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return $iterm
        }
        set inst [$driver getInst]
        if {![is_buffer $inst] && ![is_delay $inst]} {
            return $iterm
        }
        if {[dict exists $::clock_cells [$inst getName]]} {
            return $iterm
        }
        set iterm [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    }
}

# Mark the clock network, which neither the sweep nor the reconnection may enter
set clock_cells [dict create]
set queue {}
foreach port {clk aclk} {
    lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [master_name $inst]
        if {[is_buffer $inst] || [string match sg13g2_inv_* $master] ||
            ([string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            if {![dict exists $clock_cells [$inst getName]]} {
                dict set clock_cells [$inst getName] 1
                set output [output_iterm $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
say "[dict size $clock_cells] cells in the clock network"

# Reconnect the changed endpoints, and keep the old drivers for the sweep
set seeds {}
set endpoint_report {}
set gate_master_names {sg13g2_slgcp_1 sg13g2_lgcp_1}
foreach line $lines {
    if {[lindex $line 0] ne "endpoint"} {
        continue
    }
    if {[lindex $line 1] eq "port"} {
        lassign $line kind target port reason
        set source [lrange $line 4 end]
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            utl::error FLW 113 "unknown output port $port"
        }
        set net [$bterm getNet]
        set driver [net_driver $net]
        if {$driver ne "" && [is_buffer [$driver getInst]] && [llength [net_loads $net]] == 0} {
            set pins [list [reconnection_pin [lindex [lmap pin [[$driver getInst] getITerms] \
                {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]]]
        } else {
            utl::error FLW 114 "output port $port has no port buffer to reconnect"
        }
        lappend endpoint_report [list $port "" $reason]
    } else {
        lassign $line kind target name pin reason
        set source [lrange $line 5 end]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 115 "unknown endpoint instance $name"
        }
        set pins {}
        if {[master_name $inst] in $gate_master_names} {
            # Every copy of a clock gate takes the new enable
            foreach copy [$block getInsts] {
                set copy_name [$copy getName]
                if {$copy_name eq $name || [string match "${name}_tile_*" $copy_name]} {
                    lappend pins [$copy findITerm $pin]
                }
            }
        } elseif {[dict exists $released $name]} {
            lappend pins [reconnection_pin [find_iterm $name $pin]]
        } else {
            lappend pins [find_iterm $name $pin]
        }
        lappend endpoint_report [list $name $pin $reason]
    }
    foreach iterm $pins {
        set old [$iterm getNet]
        if {$old ne "NULL" && [net_driver $old] ne ""} {
            lappend seeds [[[net_driver $old] getInst] getName]
        }
        if {[lindex $source 0] eq "open"} {
            detach $iterm
        } else {
            attach $iterm [source_net $source [$iterm getInst]]
        }
    }
}
say "[llength $endpoint_report] endpoints reconnected"

# Trace the scan chains from their inputs, through buffers and hold cells between the links
set chain_count $::env(SCAN_CHAINS)
proc next_link {net} {
    set queue [list $net]
    set found {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out\\\[*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[master_name $inst] eq $::lockup_master && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {([is_buffer $inst] || [is_delay $inst]) && ![dict exists $::clock_cells [$inst getName]]} {
                set output [output_iterm $inst]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc trace_chain {chain} {
    set members {}
    set net [port_net "scan_in\[$chain\]"]
    for {set step 0} {$step < 100000} {incr step} {
        set found [next_link $net]
        if {[llength $found] != 1} {
            utl::error FLW 116 "chain $chain has [llength $found] next links after its link\
                [llength $members] ([lindex $members end 1])"
        }
        lassign [lindex $found 0] kind item
        if {$kind eq "port"} {
            return $members
        }
        lappend members [list $kind [$item getName]]
        set net [[$item findITerm Q] getNet]
    }
    utl::error FLW 117 "chain $chain does not end"
}

# Clock domain of a register, by its clock pin's root port
set domain_of_net [dict create]
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        set net [[$inst findITerm GATE_N] getNet]
    }
    set path {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[dict exists $::domain_of_net [$net getName]]} {
            set domain [dict get $::domain_of_net [$net getName]]
            break
        }
        lappend path [$net getName]
        if {[llength [$net getBTerms]] > 0} {
            set domain [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            set domain none
            break
        }
        set driver_inst [$driver getInst]
        if {[master_name $driver_inst] in $::gate_master_names} {
            set net [[$driver_inst findITerm CLK] getNet]
        } else {
            set inputs [lmap pin [$driver_inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            set net [[lindex $inputs 0] getNet]
        }
    }
    foreach name $path {
        dict set ::domain_of_net $name $domain
    }
    return $domain
}

set chains {}
set lengths_before {}
set released_chains [file join [file dirname $::env(ECO_START_ODB)] scan_chains.txt]
set released_config [file join [file dirname $::env(ECO_START_ODB)] scan_config.txt]
foreach path [list $released_chains $released_config] {
    if {![file exists $path]} {
        utl::error FLW 118 "missing $path beside the released database"
    }
}
set file [open $released_chains]
set released_lengths [regexp -all -inline -line {^chain (\d+) has (\d+) flops$} [read $file]]
close $file
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [trace_chain $chain]
    set flops [llength [lsearch -all -index 0 $members flop]]
    set expected [lindex $released_lengths [expr {3 * $chain + 2}]]
    if {$flops != $expected} {
        utl::error FLW 119 "chain $chain has $flops flops in the database, and $released_chains gives $expected"
    }
    lappend chains $members
    lappend lengths_before $flops
}
say "traced $chain_count scan chains: $lengths_before flops"

# The pins that a chain's last flop drives toward its scan output
proc next_link_pins {net} {
    set pins {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [is_delay $inst]} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] != 1} {
        utl::error FLW 125 "cannot find the scan output link after [$net getName]"
    }
    return $pins
}

# Take removed flops out of their chains and out of the database
set removed [dict create]
set removed_report {}
set removed_outputs {}
foreach line $lines {
    if {[lindex $line 0] ne "remove"} {
        continue
    }
    set name [lindex $line 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 120 "the flop $name to remove is not in the database"
    }
    set found 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lindex $chains $chain]
        set index [lsearch -exact -index 1 $members $name]
        if {$index < 0} {
            continue
        }
        set found 1
        set scan_net [[$inst findITerm SCD] getNet]
        if {$index == [llength $members] - 1} {
            set previous [lindex $members end-1 1]
            if {[string match "*u_reset_*stage1*" $previous]} {
                utl::error FLW 121 "removing $name would end chain $chain on the synchronizer stage $previous"
            }
            set targets [next_link_pins [[$inst findITerm Q] getNet]]
        } else {
            lassign [lindex $members [expr {$index + 1}]] next_kind next_name
            if {$next_kind ne "flop"} {
                utl::error FLW 122 "$name feeds the lockup latch $next_name, and the import cannot move the latch"
            }
            set targets [list [find_iterm $next_name SCD]]
        }
        foreach target $targets {
            attach $target $scan_net
        }
        lset chains $chain [lreplace $members $index $index]
    }
    if {!$found} {
        utl::error FLW 123 "the removed flop $name is in no scan chain"
    }
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL"} {
        lappend removed_outputs [list $name [$output getName]]
    }
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [net_driver $data] ne ""} {
        lappend seeds [[[net_driver $data] getInst] getName]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            detach $iterm
        }
    }
    dict incr removed [master_name $inst]
    lappend removed_report $name
    odb::dbInst_destroy $inst
}

# Sweep the dead cells of the old cones, repeatedly, and the nets that they leave without pins
proc sweepable {inst} {
    if {$inst eq "NULL" || [dict exists $::clock_cells [$inst getName]] || ![dict exists $::released [$inst getName]]} {
        return 0
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    set name [$master getName]
    foreach pattern {sg13g2_sdf* sg13g2_df* sg13g2_dll* sg13g2_dlh* sg13g2_*lgcp* sg13g2_antenna* sg13g2_tie*} {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        # Keep port buffers
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        if {[$iterm isOutputSignal] && [llength [net_loads $net]] > 0} {
            return 0
        }
    }
    return 1
}

# Remove a net that has neither driver nor load left, with its antenna diodes. A diode that the router's antenna
# repair inserted (ANTENNA_<n>) stays in place and is parked for a new net instead: the repair names each new diode
# from the first free number up, without looking again, so a freed number below the highest makes it create a name
# that exists, and openroad stops with signal 11 (run e6).
proc destroy_dead_net {net} {
    if {[net_driver $net] ne "" || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[is_diode $iterm]} {
            set diode [$iterm getInst]
            if {[regexp {^ANTENNA_[0-9]+$} [$diode getName]]} {
                detach $iterm
                lappend ::parked $diode
                continue
            }
            dict incr ::swept [master_name $diode]
            odb::dbInst_destroy $diode
            incr ::diodes
        }
    }
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
    incr ::dead_nets
}

set swept [dict create]
set dead_nets 0
set diodes 0
set parked {}
set parked_report {}
while {[llength $seeds] > 0} {
    set inst [$block findInst [lindex $seeds 0]]
    set seeds [lrange $seeds 1 end]
    if {![sweepable $inst]} {
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend nets $net
        if {[$iterm isInputSignal]} {
            set driver [net_driver $net]
            if {$driver ne ""} {
                lappend seeds [[$driver getInst] getName]
            }
        }
        detach $iterm
    }
    dict incr swept [master_name $inst]
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $nets] {
        destroy_dead_net $net
    }
}

# Check that the removed flops' outputs fed only the swept cones
foreach entry $removed_outputs {
    lassign $entry name net_name
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [llength [net_loads $net]] > 0} {
        utl::error FLW 124 "the removed flop $name still fed [llength [net_loads $net]] pins after the sweep"
    }
    if {$net ne "NULL"} {
        destroy_dead_net $net
    }
}

set swept_count 0
dict for {master count} $swept {
    incr swept_count $count
}
say "swept $swept_count cells of the old cones ($diodes antenna diodes) and $dead_nets nets, parked [llength $parked] diodes"

# Place each new cell at the centre of its pins' other ends, new neighbours included, over a few rounds. Nets with
# more than 16 pins, such as resets and the scan enable, are left out of the pull. A new flop follows its loads
# alone, so that a copy of a distant register lands beside its users and near their clock leaves.
set flop_names [dict create]
foreach entry $new_flops {
    dict set flop_names [lindex $entry 0] 1
}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        lappend new_cells $inst
    }
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
proc pin_anchors {inst outputs_only} {
    set anchors {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16 ||
            ($outputs_only && ![$iterm isOutputSignal])} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && ![is_diode $other]} {
                lappend anchors [[$other getInst] getName]
            }
        }
    }
    return $anchors
}

set anchors [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $placed_with $name]} {
        dict set anchors $name [list [[dict get $placed_with $name] getName]]
    } elseif {[dict exists $flop_names $name] && [llength [pin_anchors $inst 1]] > 0} {
        dict set anchors $name [pin_anchors $inst 1]
    } else {
        dict set anchors $name [pin_anchors $inst 0]
    }
}

# Start each cell at its released neighbours, or else at its placed new neighbours, then refine
proc anchor_centre {name only_placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [dict get $::anchors $name] {
        if {[dict exists $::released $other]} {
            lassign [location [$::block findInst $other]] x y
        } elseif {!$only_placed && [dict exists $::position $other]} {
            lassign [dict get $::position $other] x y
        } else {
            continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set position [dict create]
foreach inst $new_cells {
    set point [anchor_centre [$inst getName] 1]
    if {$point ne ""} {
        dict set position [$inst getName] $point
    }
}
while {[dict size $position] < [llength $new_cells]} {
    set found 0
    foreach inst $new_cells {
        set name [$inst getName]
        if {![dict exists $position $name]} {
            set point [anchor_centre $name 0]
            if {$point ne ""} {
                dict set position $name $point
                incr found
            }
        }
    }
    if {$found == 0} {
        foreach inst $new_cells {
            if {![dict exists $position [$inst getName]]} {
                dict set position [$inst getName] $centre
            }
        }
    }
}
for {set round 0} {$round < 20} {incr round} {
    set next [dict create]
    foreach inst $new_cells {
        set point [anchor_centre [$inst getName] 0]
        dict set next [$inst getName] [expr {$point eq "" ? [dict get $position [$inst getName]] : $point}]
    }
    set position $next
}

# Take each new input from the nearest net of its source's buffer tree. Repair buffered resets and other wide
# nets before the ECO, and their root can lie across the die from a new cell.
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 500} {incr index} {
        foreach iterm [net_loads [lindex $nets $index]] {
            set inst [$iterm getInst]
            if {[is_buffer $inst] && [dict exists $::released [$inst getName]] &&
                ![dict exists $::clock_cells [$inst getName]] && [[output_iterm $inst] getNet] ne "NULL"} {
                lappend nets [[output_iterm $inst] getNet]
            }
        }
    }
    return $nets
}

set moved_inputs 0
foreach inst $new_cells {
    set point [dict get $position [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set best $net
        set best_length ""
        foreach candidate [buffer_tree $net] {
            set driver [net_driver $candidate]
            if {$driver eq "" || ![dict exists $released [[$driver getInst] getName]]} {
                continue
            }
            set length [distance $point [location [$driver getInst]]]
            if {$best_length eq "" || $length < $best_length} {
                set best $candidate
                set best_length $length
            }
        }
        if {$best ne $net} {
            attach $iterm $best
            incr moved_inputs
        }
    }
}
say "$moved_inputs new inputs moved to a nearer net of their source's buffer tree"

# Clock each new flop from the nearest leaf of its own gate's branch, or of its root clock
proc leaf_nets {root} {
    set starts {}
    set root_inst [$::block findInst $root]
    if {$root_inst ne "NULL"} {
        foreach copy [$::block getInsts] {
            set name [$copy getName]
            if {$name eq $root || [string match "${root}_tile_*" $name]} {
                lappend starts [output_net [$copy findITerm GCLK]]
            }
        }
    } elseif {[$::block findBTerm $root] ne "NULL"} {
        lappend starts [[$::block findBTerm $root] getNet]
    } else {
        utl::error FLW 126 "unknown clock root $root"
    }
    set leaves {}
    set queue $starts
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst] || [string match sg13g2_inv_* [master_name $inst]]} {
                if {[[output_iterm $inst] getNet] ne "NULL"} {
                    lappend queue [[output_iterm $inst] getNet]
                }
            } elseif {[master_name $inst] ni $::gate_master_names} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

set flop_report {}
set leaf_cache [dict create]
foreach entry $new_flops {
    lassign $entry name root
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 132 "the new flop $name is missing"
    }
    if {![dict exists $leaf_cache $root]} {
        dict set leaf_cache $root [leaf_nets $root]
    }
    set best ""
    set point [dict get $position $name]
    foreach net [dict get $leaf_cache $root] {
        if {[llength [net_loads $net]] >= $fanout_limit} {
            continue
        }
        set driver [net_driver $net]
        set driver_point [expr {$driver eq "" ? $centre : [location [$driver getInst]]}]
        set length [distance $point $driver_point]
        if {$best eq "" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    if {$best eq ""} {
        utl::error FLW 127 "no leaf of $root has fewer than $fanout_limit sinks for $name"
    }
    attach [$inst findITerm CLK] $best

    # Pull the flop toward its leaf, whose pins now count among its own
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [concat [dict get $anchors $name] [lmap iterm [$best getITerms] {[$iterm getInst] getName}]] {
        if {$other eq $name} {
            continue
        }
        lassign [expr {[dict exists $released $other] ? [location [$block findInst $other]] : [dict get $position $other]}] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend flop_report [list $name $root [$best getName]]
}

# Stitch each new flop into a chain of its domain, between the two flops of that domain that lengthen the chain
# least, so that no scan link crosses the die. The lengths' spread only breaks a tie.
set stitched {}
set member_domain [dict create]
set member_point [dict create]
foreach members $chains {
    foreach member $members {
        lassign $member kind name
        if {$kind eq "flop"} {
            dict set member_domain $name [clock_domain [$block findInst $name]]
            dict set member_point $name [location [$block findInst $name]]
        }
    }
}
foreach entry $new_flops {
    lassign $entry name root
    set inst [$block findInst $name]
    set domain [clock_domain $inst]
    if {$domain ni {clk aclk}} {
        utl::error FLW 128 "cannot tell the clock domain of $name ($domain)"
    }
    set point [dict get $position $name]
    set lengths [lmap members $chains {llength [lsearch -all -index 0 $members flop]}]
    set best ""
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lindex $chains $chain]
        set trial [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
        set spread [expr {[tcl::mathfunc::max {*}$trial] - [tcl::mathfunc::min {*}$trial]}]
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            lassign [lindex $members $index] kind_a name_a
            lassign [lindex $members [expr {$index + 1}]] kind_b name_b
            if {$kind_a ne "flop" || $kind_b ne "flop" ||
                [dict get $member_domain $name_a] ne $domain || [dict get $member_domain $name_b] ne $domain} {
                continue
            }
            set point_a [dict get $member_point $name_a]
            set point_b [dict get $member_point $name_b]
            set cost [expr {[distance $point_a $point] + [distance $point $point_b] - [distance $point_a $point_b]}]
            if {$best eq "" || $cost < [lindex $best 1] || ($cost == [lindex $best 1] && $spread < [lindex $best 0])} {
                set best [list $spread $cost $chain $index $name_a $name_b]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 129 "no chain of the $domain domain can take $name"
    }
    lassign $best spread cost chain index name_a name_b
    set inst_a [$block findInst $name_a]
    set inst_b [$block findInst $name_b]
    set scan_data [$inst_b findITerm SCD]
    set link_net [$scan_data getNet]
    attach $scan_data [output_net [$inst findITerm Q]]
    attach [$inst findITerm SCD] $link_net
    attach [$inst findITerm SCE] [[$inst_b findITerm SCE] getNet]
    set members [lindex $chains $chain]
    lset chains $chain [linsert $members [expr {$index + 1}] [list flop $name]]
    dict set member_domain $name $domain
    dict set member_point $name $point
    lappend stitched [list $name $chain [$inst_a getName] [$inst_b getName]]
}
set lengths_after {}
foreach members $chains {
    lappend lengths_after [llength [lsearch -all -index 0 $members flop]]
}
set spread [expr {[tcl::mathfunc::max {*}$lengths_after] - [tcl::mathfunc::min {*}$lengths_after]}]
say "chains after stitching: $lengths_after (spread $spread)"

# Check every new cell's pins
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            utl::error FLW 130 "[$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}

# Move each new cell's target out of a tile that would pass the density limit, to the nearest tile with room. The
# targets cluster where the cones' pins lie, and a full tile leaves the router no tracks.
set tile [dbu $::env(ECO_TILE_UM)]
set limit $::env(ECO_TILE_DENSITY)
set die [$block getDieArea]
set columns [expr {[$die xMax] / $tile + 1}]
set rows [expr {[$die yMax] / $tile + 1}]
set used [dict create]
set blocked [dict create]
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getType] eq "BLOCK"} {
        for {set column [expr {[$box xMin] / $tile}]} {$column <= [$box xMax] / $tile} {incr column} {
            for {set row [expr {[$box yMin] / $tile}]} {$row <= [$box yMax] / $tile} {incr row} {
                set overlap_x [expr {min([$box xMax], ($column + 1) * $tile) - max([$box xMin], $column * $tile)}]
                set overlap_y [expr {min([$box yMax], ($row + 1) * $tile) - max([$box yMin], $row * $tile)}]
                dict incr blocked "$column $row" [expr {$overlap_x * $overlap_y}]
            }
        }
    } elseif {[$master getType] eq "CORE" && ![dict exists $is_new [$inst getName]]} {
        dict incr used "[expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]" [expr {[$master getWidth] * [$master getHeight]}]
    }
}
proc tile_room {key area} {
    upvar tile tile limit limit used used blocked blocked
    set free [expr {double($tile) * $tile - ([dict exists $blocked $key] ? [dict get $blocked $key] : 0)}]
    set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
    return [expr {$free > 0 && ($taken + $area) <= $limit * $free}]
}
set retargeted 0
foreach inst $new_cells {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    lassign [dict get $position [$inst getName]] x y
    set column [expr {$x / $tile}]
    set row [expr {$y / $tile}]
    set chosen ""
    for {set ring 0} {$ring < 12 && $chosen eq ""} {incr ring} {
        set best ""
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} {
                    continue
                }
                set key "[expr {$column + $dx}] [expr {$row + $dy}]"
                if {[lindex $key 0] < 0 || [lindex $key 1] < 0 || [lindex $key 0] >= $columns || [lindex $key 1] >= $rows} {
                    continue
                }
                if {[tile_room $key $area]} {
                    set cost [expr {abs($dx) + abs($dy)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $key]
                    }
                }
            }
        }
        if {$best ne ""} {
            set chosen [lindex $best 1]
        }
    }
    if {$chosen eq ""} {
        utl::error FLW 133 "no tile within 12 of [$inst getName]'s target has room under a density of $limit"
    }
    dict incr used $chosen $area
    if {$chosen ne "$column $row"} {
        lassign $chosen new_column new_row
        set x [expr {min(max($x, $new_column * $tile + $tile / 10), ($new_column + 1) * $tile - $tile / 10)}]
        set y [expr {min(max($y, $new_row * $tile + $tile / 10), ($new_row + 1) * $tile - $tile / 10)}]
        dict set position [$inst getName] [list $x $y]
        incr retargeted
    }
}
say "moved the targets of $retargeted new cells to tiles under a density of $limit"

# Place the new cells and legalize them alone, the released cells locked
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
global_connect
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
adopt_region_cells
detailed_placement

# Place the new cells again with the global placer, every released cell still locked, and legalize them. The
# targets above pull each cell to the mean of its neighbours, which strings a copied cone along the line between
# its far pins: the nets of the 3,307 new cells then had 539 mm of half-perimeter wire against 260 mm for the
# 3,004 cells that they replace (record e5). The placer minimizes the wire of all nets at once and gave 309 mm.
# The patch changes no lane, so a new cell belongs to no lane's region: take the new cells out of the groups that
# the first legalization gave them by position, or the placer keeps each inside its lane region, up to millimetres
# from the rest of its cone (run e7). They join a region's group again only where the placer leaves them inside it.
# The placer stops on a region with no cell to move (GPL-0304), so the lane regions and their groups are taken off
# while it runs and made again after it, with the same boxes and released members; those are locked in place anyway.
set saved_regions {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set names {}
    foreach inst [$group getInsts] {
        if {[dict exists $released [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    lappend saved_regions [list [$group getName] [$region getName] $boxes $names]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
global_placement -density $::env(ECO_PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach entry $saved_regions {
    lassign $entry group_name region_name boxes names
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $group_name]
    foreach name $names {
        $group addInst [$block findInst $name]
    }
}
say "placed the new cells again with the global placer; [llength $saved_regions] regions made again"
foreach inst $new_cells {
    dict set position [$inst getName] [location $inst]
}
adopt_region_cells
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Connect each parked diode, where it stands, to the net of the nearest data input of a new cell
set new_inputs {}
foreach inst $new_cells {
    if {[regexp {^sg13g2_(sdf|df|dll|dlh|.*lgcp|antenna|tie)} [master_name $inst]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend new_inputs [list $iterm [location $inst]]
        }
    }
}
foreach diode $parked {
    set point [location $diode]
    set best ""
    foreach entry $new_inputs {
        set length [distance $point [lindex $entry 1]]
        if {$best eq "" || $length < [lindex $best 1]} {
            set best [list [lindex $entry 0] $length]
        }
    }
    if {$best eq ""} {
        utl::error FLW 134 "no new cell's input can take the parked diode [$diode getName]"
    }
    attach [$diode findITerm A] [[lindex $best 0] getNet]
    lappend parked_report [list [$diode getName] [[[lindex $best 0] getNet] getName] [um [lindex $best 1]]]
}
say "connected [llength $parked] parked diodes to the nearest new cells' inputs"

# Repair the design before routing, as the flow's placement and global-route stages do. The imported cones come
# from synthesis without fanout buffers and take released nets as sources, so single cells drove up to 258 pins
# and the worst setup path missed by 12.5 ns with placement parasitics (run e7). Repair buffers and sizes new and
# released cells. The new and the resized cells are then legalized with every other released cell locked, as the
# flow's ECO stage legalizes its changes.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_rules
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [master_name $inst]
}
estimate_parasitics -placement
say [format "before repair: setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(ECO_REPAIR_MARGIN) -skip_pin_swap -skip_buffer_removal -repair_tns 100
remove_rebuffer_chains
set resized_released [dict create]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
        continue
    }
    if {[master_name $inst] ne [dict get $masters_before $name]} {
        dict set resized_released $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
adopt_region_cells
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement
set imported [dict create]
foreach inst $new_cells {
    dict set imported [$inst getName] 1
}
set repair_buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set repaired [expr {![dict exists $released $name] && ![dict exists $imported $name]}]
    if {$repaired} {
        incr repair_buffers
    }
    # The nets of a repair buffer and of a resized cell, whose pins changed, are routed again
    if {$repaired || [dict exists $resized_released $name]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
}
say [format "after repair: setup %.3f ns, hold %.3f ns; %d repair buffers, %d released cells resized" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] $repair_buffers \
    [dict size $resized_released]]
set moved 0
set moved_resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] && [$inst getLocation] ne [dict get $released $name]} {
        if {[dict exists $resized_released $name]} {
            incr moved_resized
        } else {
            incr moved
        }
    }
}
if {$moved > 0} {
    utl::error FLW 131 "$moved released cells that kept their size moved in legalization"
}
set displacement 0.0
set far_moves 0
foreach inst $new_cells {
    set move [um [distance [location $inst] [dict get $position [$inst getName]]]]
    set displacement [expr {max($displacement, $move)}]
    if {$move > 20.0} {
        incr far_moves
    }
}
say [format "legalized %d new cells, %d moved over 20 um, largest move %.1f um, $moved_resized resized released cells moved" \
    [llength $new_cells] $far_moves $displacement]

# Write the database and the scan files
write_db [file join $out import.odb]
say "wrote [file join $out import.odb]"
set file [open [file join $out scan_chains.txt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $file "chain $chain has [lindex $lengths_after $chain] flops"
}
close $file
file copy -force $released_config [file join $out scan_config.txt]

# Write the report. The routing stage reads the section [nets touched], which comes last.
set touched_nets [lsort [lmap name [dict keys $touched] {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]]
set all_removed $swept
dict for {master count} $removed {
    dict incr all_removed $master $count
}
set added_total [tcl::mathop::+ 0 {*}[dict values $added]]
set removed_total [tcl::mathop::+ 0 {*}[dict values $all_removed]]

set file [open [file join $out import_report.txt] w]
puts $file "\[summary\]"
puts $file "patched netlist $::env(ECO_NETLIST)"
puts $file "released database $::env(ECO_START_ODB)"
puts $file "run time [expr {[clock seconds] - $start}] s"
puts $file "changed endpoints [llength $endpoint_report]"
puts $file "new flops [llength $new_flops]"
puts $file "removed flops [llength $removed_report]"
puts $file "cells added $added_total"
puts $file "cells removed $removed_total, and $fillers filler cells before the edit"
puts $file "nets touched [llength $touched_nets]"
puts $file "chain spread $spread flops"
puts $file "released cells moved $moved, and $moved_resized resized released cells"
puts $file "repair buffers $repair_buffers"
puts $file "released cells resized [dict size $resized_released]"
puts $file ""

puts $file "\[cone comparison\]"
set channel [open $summary]
puts -nonewline $file [read $channel]
close $channel
puts $file ""

puts $file "\[changed endpoints\]"
foreach entry $endpoint_report {
    lassign $entry name pin reason
    puts $file [format "%-60s %-8s %s" $name $pin $reason]
}
puts $file ""

puts $file "\[removed flops\]"
foreach name $removed_report {
    puts $file $name
}
puts $file ""

puts $file "\[cells added by master\]"
dict for {master count} [lsort -stride 2 $added] {
    puts $file [format "%-24s %6d" $master $count]
}
puts $file ""

puts $file "\[cells removed by master\]"
dict for {master count} [lsort -stride 2 $all_removed] {
    puts $file [format "%-24s %6d" $master $count]
}
puts $file ""

puts $file "\[new flop clocks\]"
puts $file "flop, clock root, leaf net, sinks on the leaf, distance from the leaf driver (um)"
foreach entry $flop_report {
    lassign $entry name root leaf_name
    set leaf [$block findNet $leaf_name]
    set length [distance [location [$block findInst $name]] [location [[net_driver $leaf] getInst]]]
    puts $file [format "%-50s %-34s %-64s %2d %8.1f" $name $root $leaf_name [llength [net_loads $leaf]] [um $length]]
}
puts $file ""

puts $file "\[new flop chains\]"
puts $file "flop, chain, neighbours, added scan wire (um)"
foreach entry $stitched {
    lassign $entry name chain name_a name_b
    set point [location [$block findInst $name]]
    set point_a [location [$block findInst $name_a]]
    set point_b [location [$block findInst $name_b]]
    set added_wire [expr {[distance $point_a $point] + [distance $point $point_b] - [distance $point_a $point_b]}]
    puts $file [format "%-50s chain %d  %s -> new -> %s  %.1f" $name $chain $name_a $name_b [um $added_wire]]
}
puts $file ""

puts $file "\[chain lengths\]"
puts $file [format "%-6s %8s %8s" chain before after]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $file [format "%-6d %8d %8d" $chain [lindex $lengths_before $chain] [lindex $lengths_after $chain]]
}
puts $file ""

puts $file "\[parked diodes\]"
puts $file "diode, new net, distance to the new cell (um)"
foreach entry $parked_report {
    lassign $entry name net_name length
    puts $file [format "%-16s %-50s %8.1f" $name $net_name $length]
}
puts $file ""

puts $file "\[placement\]"
puts $file "new cells legalized [llength $new_cells]"
puts $file "released cells moved $moved, and $moved_resized resized released cells"
puts $file "new cells moved over 20 um in legalization $far_moves"
puts $file [format "largest legalization move of a new cell %.1f um" $displacement]
puts $file ""

puts $file "\[nets touched\]"
foreach name $touched_nets {
    puts $file $name
}
close $file
say "wrote [file join $out import_report.txt]"
say "done in [expr {[clock seconds] - $start}] s"
