# Netlists of the block

set_thread_count $::env(VIEWS_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_db $::env(FINAL_ODB)

# Write the netlist with and without supplies
write_verilog [file join $::env(VIEWS_BUILD) $::env(TOP).v]
write_verilog -include_pwr_gnd [file join $::env(VIEWS_BUILD) $::env(TOP)_pg.v]
puts "\[netlist\] [llength [[ord::get_db_block] getInsts]] instances in $::env(TOP).v and $::env(TOP)_pg.v"
