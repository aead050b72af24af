# Floorplan stage

source [file join [file dirname [info script]] setup.tcl]

read_physical_views
read_verilog $::env(NETLIST)
link_design $level

source $flow_dir/$level/floorplan.tcl

save_stage
