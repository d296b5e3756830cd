# Placement
source flow/common.tcl

read_stage pdn
set block [ord::get_db_block]
read_constraints $::env(SDC_FUNC)
check_constrained
set_routing_rules

# Remove the buffers of synthesis, since repair builds the fanout trees from placed locations
remove_buffers

# Buffer the ports, then place globally for timing and routability
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Take the SRAMs out of the lane pair groups, where they served the global placer as obstacles.
# The legalizer would try to move a fixed macro that belongs to a group.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $group removeInst $inst
        }
    }
}

# Let cells that the placer left inside a region join its group
adopt_region_cells

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)

# Legalize
adopt_region_cells
detailed_placement
check_placement -verbose

write_stage place
