# Detailed routing stage

source [file join [file dirname [info script]] setup.tcl]
load_stage
set_wire_estimates
estimate_parasitics -global_routing
read_tree_constraints

# Route on the tracks
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
set router_violations [drt::detailed_route_num_drvs]

# Save before extraction, which drops the router's patches
save_stage

# Time the extracted wires
extract_wires
read_tree_constraints
write_stage_summary detail_route router_violations $router_violations
