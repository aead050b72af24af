# Timing models of the top

source [file join [file dirname [info script]] setup.tcl]
load_stage
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# Drop the port drivers from the constraints
# A driving cell on the clock port would be counted into every arc of the model.
set channel [open $SDC_FILE]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set models_sdc $out_dir/models_$lib_corner.sdc
set channel [open $models_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $channel $line
  }
}
close $channel
set SDC_FILE $models_sdc

# Read the extraction of the final stage
set_wire_estimates
read_spef [file join [file dirname $::env(STAGE_IN)] $level.spef]
if {[read_tree_constraints]} {
  error "constraints of $level match nothing in places"
}

# Write the model of this corner
# The library takes the revision's and the speed grade's names, so that a timer's log tells
# which outline and grade it linked. The cell keeps the level's name, which the chip netlist
# instantiates.
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : ""}]
set grade [expr {[info exists ::env(MODEL_GRADE)] ? $::env(MODEL_GRADE) : ""}]
set library_name [join [concat $level $revision $grade $lib_corner] _]
write_timing_model -library_name $library_name -cell_name $level $out_dir/${level}_$lib_corner.lib

# Give the data inputs the early load that their driver sees, for the models of release 1.1
# The released models of 1.0 stay as they were handed off, so only a folder that sets
# MODEL_EARLY_LOADS gets this step.
if {[info exists ::env(MODEL_EARLY_LOADS)] && $::env(MODEL_EARLY_LOADS)} {
  source [file join [file dirname [info script]] top_models_early_load.tcl]
}
