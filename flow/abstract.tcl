# Partition views for the top

source [file join [file dirname [info script]] setup.tcl]
load_stage
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# Drop the port drivers from the constraints
# A driving cell on the clock port would be counted into every arc of the timing view.
set channel [open $SDC_FILE]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set views_sdc $out_dir/views_$lib_corner.sdc
set channel [open $views_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $channel $line
  }
}
close $channel
set SDC_FILE $views_sdc
set_wire_estimates
extract_wires
if {[read_tree_constraints]} {
  error "constraints of $level match nothing in places"
}

# Write the timing view of this corner
write_timing_model -library_name ${level}_$lib_corner $out_dir/${level}_$lib_corner.lib

# Write the layout abstract once, with the slow corner
if {$lib_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
