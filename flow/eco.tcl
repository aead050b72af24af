# Routed repair stage

source [file join [file dirname [info script]] setup.tcl]
load_stage
set_wire_estimates
set slow [lindex $lib_corners 0]
set fast [lindex $lib_corners end]
set touched 0

# Keep the routed input as the result until a round routes anew
# Each save comes before the next extraction, which drops the router's patches.
set router_violations [check_routing $::env(STAGE_DIR)/drc.rpt]
save_stage

# Repair in rounds until nothing is left
# Hold inside a partition reads a few ps worse in flat timing across the levels, so an
# endpoint under the hold margin counts as left to repair. New cells are timed before their
# wires exist, so each round ends with a route and an extraction.
for {set round 1} {$round <= $ECO_ROUNDS} {incr round} {
  extract_wires
  read_tree_constraints
  set setup_slack [worst_slack -max -corner $slow]
  set hold_slack [worst_slack -min -corner $fast]
  set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "Round %d: setup %.1f ps, hold %.1f ps, %d slew and load violations" \
    $round $setup_slack $hold_slack $limit_violations]
  if {$setup_slack >= 0 && $hold_slack >= $ECO_HOLD_MARGIN && $limit_violations == 0} {
    break
  }
  set before [net_signatures]
  global_route -start_incremental

  # Repair on the extracted wires
  if {$limit_violations} {
    repair_design_all
  }
  if {$setup_slack < 0} {
    repair_timing -setup -skip_pin_swap
  }
  mend_hold $HOLD_CELLS $ECO_HOLD_MARGIN $SETUP_GUARD

  # Legalize, and route the touched nets again
  global_connect
  detailed_placement
  check_placement -verbose
  set round_touched [destroy_touched_wires $before]
  incr touched $round_touched
  global_route -end_incremental
  puts "Routing $round_touched touched nets again"
  if {!$round_touched} break
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  set router_violations [check_routing $::env(STAGE_DIR)/drc.rpt]
  save_stage
}
if {!$touched} {
  puts "Nothing to repair"
}

extract_wires
read_tree_constraints
write_stage_summary eco touched_nets $touched router_violations $router_violations
