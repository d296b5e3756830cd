# Placement
source flow/common.tcl

read_stage pdn
set block [ord::get_db_block]
read_constraints $::env(SDC_FUNC)
check_constrained
set_routing_rules

# Place globally for routability. Timing-driven placement waits until the scan chains are stitched.
# Remove the buffers of synthesis, since repair builds the fanout trees from placed locations
remove_buffers

global_placement -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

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

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize
adopt_region_cells
detailed_placement
check_placement -verbose

write_stage place
