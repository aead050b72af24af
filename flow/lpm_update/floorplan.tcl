# Update partition floorplan

# Size the core from the netlist
set rams [macros_of fakeregfile_64x64]
if {[llength $rams] != 2} {
  error "expected two fakeregfile_64x64, found [llength $rams]"
}
set ram_master [[lindex $rams 0] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
lassign [netlist_areas] cell_area macro_area
set core_area [expr {($cell_area * $CELL_AREA_GROWTH + $macro_area) / ($CORE_UTILIZATION / 100.0)}]

# Make the core near square, snapped as the class partition is
set margin $CORE_MARGIN
set core_width [expr {$core_area / sqrt($core_area * $CORE_ASPECT_RATIO)}]
set die_width [round_near [expr {$core_width + 2 * $margin}] 1.728]
set core_width [expr {$die_width - 2 * $margin}]
set die_height [round_near [expr {$core_area / $core_width + 2 * $margin}] 2.16]

# Keep a given outline instead, so that a later layout drops into the same place of the top
if {[llength $DIE_SIZE]} {
  lassign $DIE_SIZE die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
}
set core_height [expr {$die_height - 2 * $margin}]
puts [format "Core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $core_width $core_height $cell_area $macro_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the FIFO RAMs back to back under the register port
# Both RAMs meet the APB logic at the north edge and the sequencer below. They stand at the
# core's north edge, so that no short rows lie above them, and each turns its pins outwards
# to the rows beside it. Their origin sits on the M4 pitch, which puts their pins on track.
set centre_x [expr {round(($margin + $core_width / 2) / 0.054) * 0.054}]
set ram_y [expr {floor(($margin + $core_height - $ram_height) / 0.048) * 0.048}]
foreach ram $rams x [list [expr {$centre_x - $ram_width}] $centre_x] orient {R0 MY} {
  place_macro -macro_name [$ram getName] -location [list $x $ram_y] -orientation $orient -exact
}

# Put the pins on their edges by interface
# A layout of a given outline takes the pins of the placement file instead.
if {$PIN_PLACEMENT ne ""} {
  puts "Pins drawn from $PIN_PLACEMENT: [read_pin_shapes $PIN_PLACEMENT]"
} else {
  constrain_pin_sides $PIN_SIDES
  place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V
  write_pin_shapes $::env(STAGE_DIR)/pin_shapes.tcl
}
