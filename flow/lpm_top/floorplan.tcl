# Top level floorplan

# Find the partitions and memories
set classes [macros_of lpm_class]
set updates [macros_of lpm_update]
set defaults [macros_of fakeram7_256x256]
set nexthops [macros_of fakeram7_2048x39]
if {[llength $classes] != 4 || [llength $updates] != 1 || [llength $defaults] != 1 || [llength $nexthops] != 2} {
  error "expected four class partitions, one update partition, one fakeram7_256x256 and two fakeram7_2048x39"
}
set update [lindex $updates 0]
set default_ram [lindex $defaults 0]

proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [size_of [lindex $classes 0]] class_width class_height
lassign [size_of $update] update_width update_height
lassign [size_of $default_ram] default_width default_height
lassign [size_of [lindex $nexthops 0]] nexthop_width nexthop_height

# Stack the partitions from the south-west corner
# Two class partitions stand in each column, and the spine between the columns is the update
# partition's width plus two gaps. Origins fall on 0.192 um in y, so that the partitions' M5
# and M6 pins land on the top's tracks.
set gap $PARTITION_GAP
set west_x $EDGE_BAND
set south_y $EDGE_BAND
set spine_x [expr {$west_x + $class_width}]
set spine_width [expr {$update_width + 2 * $gap}]
set east_x [expr {$spine_x + $spine_width}]
set band_x [expr {$east_x + $class_width}]
set north_y [round_up [expr {$south_y + $class_height + $gap}] 0.192]
set partitions_top [expr {$north_y + $class_height}]
set middle_y [expr {($south_y + $class_height + $north_y) / 2}]

# Size the outline: partitions under the northern keep-out, 1.6 wide to 1 high
set core_top [expr {$partitions_top + $EDGE_BAND}]
if {$BASE_DIE_HEIGHT eq ""} {
  set BASE_DIE_HEIGHT [round_up [expr {$core_top / (1.0 - $KEEP_OUT_NORTH)}] 8.64]
}
if {$DIE_HEIGHT eq ""} {
  set DIE_HEIGHT $BASE_DIE_HEIGHT
}
if {$core_top > $DIE_HEIGHT - $CORE_MARGIN} {
  error "die height $DIE_HEIGHT um leaves no room for the partitions"
}
set die_width [round_up [expr {$DIE_ASPECT_RATIO * $BASE_DIE_HEIGHT}] 1.728]
set margin $CORE_MARGIN
puts [format "Die %.3f x %.3f um (base height %.3f um), core top %.3f um, spine %.3f um, east band %.3f um" \
  $die_width $DIE_HEIGHT $BASE_DIE_HEIGHT $core_top $spine_width [expr {$die_width - $band_x}]]

# Leave the northern keep-out of the base outline out of the core
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $DIE_HEIGHT] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [round_near $core_top 0.27]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the class partitions, the east column mirrored to face the spine
foreach part $classes x [list $west_x $west_x $east_x $east_x] y [list $south_y $north_y $south_y $north_y] \
        orient {R0 R0 MY MY} {
  place_macro -macro_name [$part getName] -location [list $x $y] -orientation $orient -exact
}

# Place the update partition at the north end of the spine
set update_y [expr {floor(($partitions_top - $update_height) / 8.64) * 8.64}]
place_macro -macro_name [$update getName] -location [list [expr {$spine_x + $gap}] $update_y] \
  -orientation R0 -exact

# Place the default-table SRAM in the spine, midway below the update partition
# Its pins face west, where the key and the merge logic run down the spine.
set default_x [expr {round(($spine_x + ($spine_width - $default_width) / 2) / 0.054) * 0.054}]
set default_y [expr {round(($south_y + ($update_y - $gap - $south_y - $default_height) / 2) / 0.048) * 0.048}]
place_macro -macro_name [$default_ram getName] -location [list $default_x $default_y] -orientation R0 -exact

# Place the next-hop SRAMs in the east band, facing a channel of their own at mid-height
set pair_width [expr {2 * $nexthop_width + $NEXTHOP_CHANNEL}]
set pair_x [expr {round(($band_x + ($die_width - $margin - $band_x - $pair_width) / 2) / 0.054) * 0.054}]
set nexthop_y [expr {round(($middle_y - $nexthop_height / 2) / 0.048) * 0.048}]
foreach ram $nexthops x [list $pair_x [expr {$pair_x + $nexthop_width + $NEXTHOP_CHANNEL}]] orient {MY R0} {
  place_macro -macro_name [$ram getName] -location [list $x $nexthop_y] -orientation $orient -exact
}

# Put the register port straight above the update partition's own pins
# Their x positions hold in the short revision, so they come from the partition, not from
# the pin placer.
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {![string match reg_* $name]} continue
  set iterm [$update findITerm $name]
  if {$iterm eq "NULL"} {
    error "update partition has no pin $name"
  }
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer $IO_PLACER_V -location [list $x $DIE_HEIGHT] -force_to_die_boundary
}

# Put the key at mid-height on the west edge, the results on the east edge and the clock,
# reset and scan ports on the south edge under the spine
# A short revision takes these pins from the base outline's placement file instead.
place_pin -pin_name core_clk -layer $IO_PLACER_V \
  -location [list [expr {$spine_x + $spine_width / 2}] 0] -force_to_die_boundary
if {$PIN_PLACEMENT ne ""} {
  # Draw each pin with the base's shape, which place_pin would redraw about its centre
  proc pin_shape {name layer x_min y_min x_max y_max status} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin placement names $name, which the design does not have"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus $status
  }
  source $PIN_PLACEMENT
} else {
  set spread $PIN_SPREAD
  set low [expr {$middle_y - $spread}]
  set high [expr {$middle_y + $spread}]
  set lookup_pins {}
  set result_pins {}
  set south_pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    switch [pin_side $name $PIN_SIDES] {
      west {lappend lookup_pins $name}
      east {lappend result_pins $name}
      south {lappend south_pins $name}
    }
  }
  set_io_pin_constraint -region left:$low-$high -pin_names $lookup_pins
  set_io_pin_constraint -region right:$low-$high -pin_names $result_pins
  set_io_pin_constraint -region bottom:$spine_x-[expr {$spine_x + $spine_width}] -pin_names $south_pins
  place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V \
    -write_pin_placement $::env(STAGE_DIR)/pins.tcl

  # Record the shapes of the placed pins for the other revisions
  set channel [open $::env(STAGE_DIR)/pin_shapes.tcl w]
  puts $channel "# Pin shapes of the $level floorplan in database units, written by its floorplan stage"
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[pin_side [$bterm getName] $PIN_SIDES] ni {west east south} || [$bterm getName] eq "core_clk"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $channel [list pin_shape [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
      }
    }
  }
  close $channel
}
