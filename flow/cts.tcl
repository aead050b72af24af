# Clock tree stage

source [file join [file dirname [info script]] setup.tcl]
load_stage
read_constraints
set_wire_estimates

# Buffer the ports that meet other cells directly
puts "Ports buffered: [buffer_ports_alone $PORT_BUFFER]"

# Speed up the input registers
# An input path of a partition must take hold padding at the fast corner within what setup
# leaves at the slow one. The faster registers need 12 ps less setup time at the slow corner.
puts "Input registers in $INPUT_FLOP_VT: [swap_threshold [input_port_flops] $INPUT_FLOP_VT]"

# Speed up the root clock gates
# The free-running branch beside a gate is padded with lightly loaded buffers, which speed up
# less than the gate from the slow to the fast corner. A faster gate needs less padding, so
# both branches stay closer at the fast corner.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
puts "Clock gates in $CLOCK_GATE_VT: [swap_threshold $gates $CLOCK_GATE_VT]"

# Build the tree below the root clock gates
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
  -sink_clustering_size $CTS_CLUSTER_SIZE -max_skew $CTS_MAX_SKEW

# Read the constraints again, so that port budgets follow the tree
estimate_parasitics -placement
read_tree_constraints
report_cts -out_file $::env(STAGE_DIR)/cts.rpt
write_stage_summary tree

# Repair setup and hold at both corners
repair_design_all
repair_timing -setup -skip_pin_swap -setup_margin $SETUP_MARGIN
mend_hold $HOLD_CELLS $HOLD_MARGIN $SETUP_GUARD [all_inputs -no_clocks]
repair_timing -hold -hold_margin $HOLD_MARGIN

# Buffer again the ports whose buffers setup repair took out, since every switching port
# must meet a buffer
puts "Ports buffered after repair: [buffer_ports_alone $PORT_BUFFER]"

# Legalize the new cells
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
read_tree_constraints
write_stage_summary cts
save_stage
