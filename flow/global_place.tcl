# Global placement stage

source [file join [file dirname [info script]] setup.tcl]
load_stage
read_constraints
set_wire_estimates

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

save_stage
