# Shared power-up values of both copies

# Read the registers that start on their own in each copy
set free_file [lindex $argv 0]
set free_registers {}
if {$free_file ne "" && [file exists $free_file]} {
  set handle [open $free_file]
  foreach register [split [read $handle] "\n"] {
    if {[string trim $register] ne ""} {
      lappend free_registers [string trim $register]
    }
  }
  close $handle
}

proc fail {message} {
  yosys log "power-up: FAIL, $message"
  error "power-up: $message"
}

# Name the outputs that have no name of their own.
# clk2fflogic rewrites each clock-gate latch as a falling-edge flop whose output gets a private name, so a name
# is derived from the gated clock that it drives.
yosys autoname a:clk2fflogic {%ci1:+[D]}

# Write the prepared model
yosys write_rtlil power_up_in.il
set handle [open power_up_in.il]
set lines [split [read $handle] "\n"]
close $handle

# Find the state flops.
# After clk2fflogic the state of each register and latch is one $ff marked clk2fflogic, whose D input is the
# register's output.
set attributes {}
set cell ""
set states {}
set module_line -1
set end_line -1
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^module } $line]} {
    if {$module_line >= 0} {
      fail "the model has more than one module"
    }
    set module_line $index
  } elseif {$line eq "end"} {
    set end_line $index
  } elseif {$cell ne ""} {
    regexp {^    parameter \\WIDTH (\d+)$} $line -> width
    regexp {^    connect \\D (.+)$} $line -> data
    if {[regexp {^    connect \\Q (.+)$} $line -> output]} {
      set output_line $index
    }
    if {$line eq "  end"} {
      lappend states [list $cell $width $data $output $output_line]
      set cell ""
    }
  } elseif {[string match "  attribute *" $line]} {
    lappend attributes $line
  } elseif {[regexp {^  \S} $line]} {
    if {[regexp {^  cell \$ff (\S+)$} $line -> name]
        && [lsearch -glob $attributes "  attribute \\\\clk2fflogic *"] >= 0} {
      set cell $name
      set width 0
      set data ""
      set output_line -1
    }
    set attributes {}
  }
}

# Pair them by the name of the register behind each one
set keys {}
foreach state $states {
  lassign $state cell width data output output_line
  set copies {}
  foreach copy {original mutated} {
    if {[string first "\\u_$copy." $data] >= 0} {
      lappend copies $copy
    }
  }
  if {[llength $copies] != 1} {
    fail "state flop $cell holds $data, which belongs to no single copy"
  }
  set copy [lindex $copies 0]
  set key [string map [list "\\u_$copy." ""] $data]
  if {[dict exists $keys $key $copy]} {
    fail "two state flops hold $data"
  }
  dict set keys $key $copy [list $width $output $output_line]
}

# Match the free registers, whole or in slices
set free_keys {}
foreach register $free_registers {
  set found 0
  dict for {key copies} $keys {
    if {$key eq $register || [string match "$register \\\[*" $key]} {
      lappend free_keys $key
      set found 1
    }
  }
  if {!$found} {
    fail "free register $register is not in the model"
  }
}

# Give each pair one $anyconst, which every reader of the two state flops sees in the first step instead of
# the flops' own values
set wires [list "  attribute \\init 1'1" "  wire \\power_up.first_step"]
set cells [list "  cell \$ff \\power_up.first_step_flop" "    parameter \\WIDTH 1" "    connect \\D 1'0" \
               "    connect \\Q \\power_up.first_step" "  end"]
set pairs 0
set independent 0
set number 0
dict for {key copies} $keys {
  if {[lsearch -exact $free_keys $key] >= 0} {
    set shared 0
    incr independent [dict size $copies]
    yosys log "power-up: $key starts independently in [join [dict keys $copies] { and }]"
  } elseif {[dict size $copies] == 2} {
    set shared 1
    incr pairs
    if {[lindex [dict get $copies original] 0] != [lindex [dict get $copies mutated] 0]} {
      fail "$key has different widths in the two copies"
    }
  } else {
    fail "$key of u_[dict keys $copies] has no partner and is not listed as free"
  }
  dict for {copy state} $copies {
    lassign $state width output output_line
    set held "\\power_up.held.$number.$copy"
    set choice $number
    if {!$shared} {
      append choice ".$copy"
    }
    set value "\\power_up.value.$choice"
    lappend wires "  wire width $width $held"
    if {!$shared || $copy eq "original"} {
      lappend wires "  wire width $width $value"
      lappend cells "  cell \$anyconst \\power_up.choice.$choice" "    parameter \\WIDTH $width" \
                    "    connect \\Y $value" "  end"
    }
    lappend cells "  cell \$mux \\power_up.select.$number.$copy" "    parameter \\WIDTH $width" \
                  "    connect \\A $held" "    connect \\B $value" "    connect \\S \\power_up.first_step" \
                  "    connect \\Y $output" "  end"
    lset lines $output_line "    connect \\Q $held"
  }
  incr number
}

# Read the model back with the new cells
set lines [concat [lrange $lines 0 $module_line] $wires [lrange $lines [expr {$module_line + 1}] [expr {$end_line - 1}]] \
                  $cells [lrange $lines $end_line end]]
set handle [open power_up_out.il w]
puts $handle [join $lines "\n"]
close $handle
yosys design -reset
yosys read_rtlil power_up_out.il
yosys log "power-up: $pairs pairs share a value, $independent state flops start independently"
