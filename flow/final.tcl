# Fill and final stage

source [file join [file dirname [info script]] setup.tcl]
load_stage
set_wire_estimates

# Fill every gap in the rows with the level's fill cells, the widest first
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Check the routing once more
set router_violations [check_routing $::env(STAGE_DIR)/drc.rpt]

save_stage
extract_wires
read_tree_constraints
write_stage_summary final router_violations $router_violations
