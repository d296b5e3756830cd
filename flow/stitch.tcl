# Scan chain stitching

source flow/common.tcl

read_stage place
set block [ord::get_db_block]
read_constraints $::env(SDC_FUNC)
set_routing_rules

set chain_count $::env(SCAN_CHAINS)
set band_height 40.0
set lockup_master_name sg13g2_dllrq_1
set tie_master_name sg13g2_tiehi
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the driver of a net, as an iterm or a bterm
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none ""]
}

# Trace a clock pin back through buffers, inverters and gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind == "port"} {
      return [$driver getName]
    }
    if {$kind != "inst"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_slgcp*" $master] || [string match "sg13g2_lgcp*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match "sg13g2_buf*" $master] || [string match "sg13g2_inv*" $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Whether a flop's reset pin is driven by a reset and not tied off
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset == "NULL" || [$reset getNet] == "NULL"} {
    return 0
  }
  lassign [net_driver [$reset getNet]] kind driver
  if {$kind == "inst" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return [expr {$kind != "none"}]
}

# Follow a port through the buffer that the flow put behind it
proc port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf*" [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Collect the scan flops by clock domain
set flops {aclk {} clk {}}
set unknown 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "sg13g2_sdf*" $master]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root != "aclk" && $root != "clk"} {
    puts "stitch: cannot trace the clock of [$inst getName] ($root)"
    incr unknown
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set band [expr {int($y / $band_height)}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $root [list $band $key [$inst getName]]
}
if {$unknown > 0} {
  puts "stitch: FAIL, $unknown scan flops with no traceable clock"
  exit 1
}

# Order each domain in a serpentine by location, aclk flops first
set order {}
foreach domain {aclk clk} {
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $flops $domain]]] {
    lappend order [list $domain [lindex $entry 2]]
  }
}
set total [llength $order]
puts "stitch: [llength [dict get $flops aclk]] aclk flops, [llength [dict get $flops clk]] clk flops"

# Tie for the lockup latches' reset
set tie_master [$db findMaster $tie_master_name]
set lockup_master [$db findMaster $lockup_master_name]
set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_tie_net]
[$tie findITerm L_HI] connect $tie_net

set enable_net [port_net $block scan_en]
set chain_report {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $order $first $last]

  # End the chain on the nearest flop that has a reset and is no synchronizer's first stage, so that scan_out is
  # known after reset in functional mode and no chain ends on a synchronizer
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set name [lindex $members $index 1]
    if {![string match "*u_reset_*stage1*" $name] && [has_reset [$block findInst $name]]} {
      break
    }
  }
  if {$index < 0} {
    puts "stitch: FAIL, chain $chain has no flop with a reset to end on"
    exit 1
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  # Link the chain from its scan input port
  set previous_net [port_net $block "scan_in\[$chain\]"]
  set previous_domain ""
  set previous_inst ""
  foreach member $members {
    lassign $member domain name
    set inst [$block findInst $name]

    # Put a lockup latch where the chain passes from aclk to clk flops
    if {$previous_domain == "aclk" && $domain == "clk"} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm Q] connect $latch_net
      set box [$previous_inst getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
    }

    set scan_data [$inst findITerm SCD]
    set scan_enable [$inst findITerm SCE]
    $scan_data disconnect
    $scan_data connect $previous_net
    $scan_enable disconnect
    $scan_enable connect $enable_net
    set previous_net [[$inst findITerm Q] getNet]
    set previous_domain $domain
    set previous_inst $inst
  }

  # Drive the scan output port from the chain's end
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  lassign [net_driver $out_net] kind driver
  if {$kind == "inst"} {
    set driver_inst [$driver getInst]
    if {[string match "sg13g2_buf*" [[$driver_inst getMaster] getName]]} {
      set input [$driver_inst findITerm A]
      $input disconnect
      $input connect $previous_net
    } else {
      # Move only the port, and rename the net that it leaves. The constant that drove it before can drive logic
      # inputs too.
      set old_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
      [$block findBTerm "scan_out\[$chain\]"] connect $previous_net
      $old_net rename "scan_out_${chain}_constant"
    }
  } else {
    [$block findBTerm "scan_out\[$chain\]"] connect $previous_net
  }
  puts "stitch: chain $chain has [llength $members] flops"
  lappend chain_report "chain $chain has [llength $members] flops"
}
set box [[$block findInst [lindex $order 0 1]] getBBox]
$tie setLocation [$box xMin] [$box yMin]
$tie setPlacementStatus PLACED
puts "stitch: $lockups lockup latches"

# Write the chain lengths for the scan flush simulation
set file [open [file join $build scan_chains.txt] w]
puts $file [join $chain_report "\n"]
close $file

# Remove the ties that drove the scan pins before
foreach inst [$block getInsts] {
  if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
      set used 1
    }
    if {$net != "NULL" && [llength [$net getBTerms]] > 0} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

# Remove the nets that the removed ties left behind
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}

# Put a buffer between each scan port and its chain. Placement buffered only the ports that had loads, so a port
# that a tie cell held, or that had no load before stitching, would meet the flop directly.
set core [$block getCoreArea]
set port_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match "sg13g2_buf*" $master] && [llength [$net getITerms]] == 1} {
        set buffered 1
      }
    }
    if {$buffered} {
      continue
    }
    set name "scan_port_buffer_$port_buffers"
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
    set port_side [odb::dbNet_create $block "${name}_net"]
    $bterm disconnect
    $bterm connect $port_side
    if {[$bterm getIoType] == "INPUT"} {
      [$buffer findITerm A] connect $port_side
      [$buffer findITerm X] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $port_side
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
  }
}
puts "stitch: $port_buffers scan ports buffered"

# Buffer the scan enable, test_mode and the chain ends. Functional mode holds test_mode by case analysis, and the
# resizer leaves a constant net alone, so the port would drive its 41 pins across the die unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports test_mode]

# Estimate the clock gates' lead. A gate drives a subtree of its own, so the tree reaches its clock pin earlier
# than the registers, and before the tree the ideal clock hides that from the enable paths. A negative latency on
# each gate's clock pin gives repair the enable paths' real budget, and a zero latency on its output keeps the
# gated registers at the ideal edge.
set lead $::env(CLOCK_GATE_LEAD)
set gate_clocks {}
set gate_outputs {}
set gate_enables {}
foreach inst [get_cells -hierarchical *] {
  if {[string match sg13g2_*lgcp_* [get_property $inst ref_name]]} {
    lappend gate_clocks [get_pins -of_objects $inst -filter "name == CLK"]
    lappend gate_outputs [get_pins -of_objects $inst -filter "name == GCLK"]
    lappend gate_enables [get_pins -of_objects $inst -filter "name == GATE"]
  }
}
if {[llength $gate_clocks] == 0} {
  puts "stitch: FAIL, no clock gates found"
  exit 1
}
set_clock_latency [expr {-$lead}] $gate_clocks
set_clock_latency 0 $gate_outputs
puts [format "stitch: clock latency -%.3f ns on %d clock gates" $lead [llength $gate_clocks]]

# Check that the worst gating check of each clock sees the lead at its clock pin
proc check_gate_lead {enables lead} {
  utl::redirectStringBegin
  report_checks -through $enables -format full_clock_expanded -digits 3
  set report [utl::redirectStringEnd]
  puts $report
  set paths [lrange [split [string map {Startpoint: \x01} $report] \x01] 1 end]
  if {[llength $paths] == 0} {
    puts "stitch: FAIL, no path through the clock gates"
    exit 1
  }
  foreach path $paths {
    set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(ideal\)} $path]
    if {[llength $latencies] != 4 || ![string match "*gating-check end-point*" $path]} {
      puts "stitch: FAIL, a path through the clock gates ends on no gating check"
      exit 1
    }
    set capture [lindex $latencies 3]
    if {abs($capture + $lead) > 0.0005} {
      puts [format "stitch: FAIL, a gating check sees a clock latency of %s ns, not -%.3f ns" $capture $lead]
      exit 1
    }
  }
  puts "stitch: [llength $paths] gating checks see a clock latency of -$lead ns"
}
check_gate_lead $gate_enables $lead

# Repair setup at the slow corner on the placed, stitched design. A second pass follows the removal of the
# buffer chains that the first can leave on side paths.
repair_timing -setup -skip_pin_swap -repair_tns 100
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 100
remove_rebuffer_chains
estimate_parasitics -placement

# Legalize the new and resized cells
adopt_region_cells
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose
check_constrained
write_stage stitch
