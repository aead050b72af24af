# Global routing stage

source [file join [file dirname [info script]] setup.tcl]
load_stage
set_wire_estimates
estimate_parasitics -placement
read_tree_constraints

# Route on the gcell grid, keeping room for the detailed router
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
route_globally -verbose
estimate_parasitics -global_routing
read_tree_constraints
write_stage_summary routed

# Repair slew and load on the routed estimates
repair_design_all
legalize_routed

# Repair setup and hold on the routed estimates
estimate_parasitics -global_routing
read_tree_constraints
repair_timing -setup -skip_pin_swap -setup_margin $SETUP_MARGIN
mend_hold $HOLD_CELLS $HOLD_MARGIN $SETUP_GUARD [all_inputs -no_clocks]
repair_timing -hold -hold_margin $HOLD_MARGIN
puts "Ports buffered after repair: [buffer_ports_alone $PORT_BUFFER]"
legalize_routed

# Count antenna violations
# The technology LEF of ASAP7 has no antenna rules, so this finds none and no diodes are
# inserted. The count stays in the summary in case the rules change.
set antenna_violations [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]

estimate_parasitics -global_routing
read_tree_constraints
lassign [routing_overflow $::env(STAGE_DIR)/congestion.rpt] overflow_tracks overflow_edges
write_stage_summary global_route overflow_tracks $overflow_tracks overflow_edges $overflow_edges \
  antenna_violations $antenna_violations
save_stage
