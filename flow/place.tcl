# Detailed placement stage

source [file join [file dirname [info script]] setup.tcl]
load_stage
read_constraints
set_wire_estimates

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Size and buffer the paths that miss setup, keeping the logic as synthesized
repair_timing -setup -skip_pin_swap

# Join the supply pins of new cells
global_connect

# Legalize and settle
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

save_stage
