# Class partition floorplan

# Size the core from the netlist
set rams [macros_of fakeram_256x128]
if {![llength $rams] || [llength $rams] % 2} {
  error "expected two fakeram_256x128 per way, found [llength $rams]"
}
set columns [expr {[llength $rams] / 2}]
set channels [expr {($columns + 1) / 2}]
set ram_master [[lindex $rams 0] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
lassign [netlist_areas] cell_area macro_area
set core_area [expr {($cell_area * $CELL_AREA_GROWTH + $macro_area) / ($CORE_UTILIZATION / 100.0)}]

# Fit two macros per column in the height, one column per way
# The die snaps to 1.728 um in x and 2.16 um in y, common pitches of the sites, rows and
# tracks, so that the partition lands on the tracks of the top.
set margin $CORE_MARGIN
set stack_height [expr {2 * $ram_height + $RAM_STACK_GAP}]
set core_width [expr {$core_area / max($stack_height, sqrt($core_area * $CORE_ASPECT_RATIO))}]
set die_width [round_near [expr {$core_width + 2 * $margin}] 1.728]
set core_width [expr {$die_width - 2 * $margin}]
set die_height [expr {max([round_near [expr {$core_area / $core_width + 2 * $margin}] 2.16],
                          [round_up [expr {$stack_height + 2 * $margin}] 2.16])}]

# Keep a given outline instead, so that a later layout drops into the same place of the top
if {[llength $DIE_SIZE]} {
  lassign $DIE_SIZE die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
}
set core_height [expr {$die_height - 2 * $margin}]
set channel [expr {($core_width - $columns * $ram_width) / $channels}]
if {$channel < $TAP_ROW_MIN_WIDTH + 2 * $MACRO_ROWS_HALO} {
  error "logic channels of $channel um are too narrow for taps"
}
puts [format "Core %.3f x %.3f um, channels %.2f um, cells %.1f um2, macros %.1f um2" \
  $core_width $core_height $channel $cell_area $macro_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the macro columns
# Each pair of columns faces one logic channel, and neighbouring pairs stand back to back.
# The outer columns stand flush with the core edge, so that no short rows lie outside them.
set x $margin
set column_x {}
set column_orient {}
for {set column 0} {$column < $columns} {incr column} {
  lappend column_x $x
  if {$column % 2 == 0} {
    lappend column_orient MY
    set x [expr {$x + $ram_width + $channel}]
  } else {
    lappend column_orient R0
    set x [expr {$x + $ram_width}]
  }
}
set index 0
foreach ram $rams {
  set column [expr {$index / 2}]
  set x [expr {round([lindex $column_x $column] * 1000) / 1000.0}]
  set y [expr {$margin + ($index % 2) * ($ram_height + $RAM_STACK_GAP)}]
  place_macro -macro_name [$ram getName] -location [list $x $y] \
    -orientation [lindex $column_orient $column] -exact
  incr index
}

# Put every pin on the spine-facing edge, the clock at mid-height
# A layout of a given outline takes the pins of the placement file instead.
if {$PIN_PLACEMENT ne ""} {
  puts "Pins drawn from $PIN_PLACEMENT: [read_pin_shapes $PIN_PLACEMENT]"
} else {
  constrain_pin_sides $PIN_SIDES
  place_pin -pin_name core_clk -layer $IO_PLACER_H \
    -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary
  place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V
  write_pin_shapes $::env(STAGE_DIR)/pin_shapes.tcl
}
