# Synthesis
yosys -import

set build $::env(FLOW_BUILD)
set slow_libs $::env(SLOW_LIBS)
set cell_lib [lindex $slow_libs 0]

set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $cell
}

set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}

# Read kit cells and SRAM views as black boxes
foreach lib $slow_libs {
    read_liberty -lib $lib
}

# Read the RTL
set slang_args [list --top $::env(TOP) --keep-hierarchy --ignore-assertions]
foreach param $::env(TOP_PARAMS) {
    lappend slang_args -G $param
}
foreach dir $::env(DESIGN_INC) {
    lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$::env(DESIGN_FILES)
hierarchy -check -top $::env(TOP)

# Keep the clock gates and latches that the RTL instantiates
foreach cell $::env(KEEP_CELLS) {
    setattr -set keep 1 t:$cell
}

# Run coarse and fine generic synthesis per module
synth -top $::env(TOP) -noabc -run :check
opt_clean -purge

# Name flops after the registers they hold
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flops
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# Map logic against the slow corner at the clock target
set constraints [file join $build abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_PF)"
close $file
setundef -zero
abc -D $::env(ABC_TARGET_PS) -liberty $cell_lib -constr $constraints {*}$dont_use
opt_clean -purge

# Tie constants and buffer feedthroughs in each module
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Report cells per module before flattening
tee -o [file join $build synth_stat.txt] stat {*}$liberty_args -top $::env(TOP)

# Give every mapped cell a public name, then flatten so that each name starts with its instance path.
# ABC names its cells privately, and flatten would drop the path from them.
write_verilog -noattr [file join $build synth_hier.v]
design -reset
foreach lib $slow_libs {
    read_liberty -lib $lib
}
read_verilog [file join $build synth_hier.v]
hierarchy -check -top $::env(TOP)
flatten
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
splitnets

# Check and write the netlist
tee -o [file join $build synth_check.txt] check -mapped -assert
tee -o [file join $build synth_flat_stat.txt] stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec [file join $build synth.v]
