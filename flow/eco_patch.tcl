# Functional ECO on a released final database

source [file join [file dirname [info script]] setup.tcl]
load_stage

# Refuse a database of release 1.2 or later
# This ECO clears dont_touch on every released cell after a repair round, which would leave
# the spare groups and revision ties of 1.2 open to repair.
set later_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g* [$inst getName]] || [string match u_apb_port.u_revision.* [$inst getName]]} {
    lappend later_cells [$inst getName]
  }
}
if {[llength $later_cells]} {
  error "eco_patch: refused, the database holds [llength $later_cells] spare group or revision tie cells\
    ([lindex $later_cells 0] first), so it is of release 1.2 or later, and this ECO runs only on 1.0 databases"
}

set_wire_estimates
set block [ord::get_db_block]
set slow [lindex $lib_corners 0]
set fast [lindex $lib_corners end]
source $::env(ECO_PATCH)
set report_file $::env(STAGE_DIR)/eco_report.txt
set report {}

# Keep every released instance where it stands
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
}
set before [net_signatures]

# Route incrementally from here on, so that the router tracks every edit
global_route -start_incremental

# Rows, with the spans that cells and macros take in each, and the fill in each
# Fill and decap may give way to a new cell. Everything else blocks its span.
proc is_fill {inst} {
  regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set row_index {}
set row_number 0
foreach row $rows {
  dict set row_index [lindex $row 0] $row_number
  incr row_number
}
array set blocked {}
array set fill {}

proc rows_under {box} {
  set found {}
  foreach row $::rows {
    set y [lindex $row 0]
    if {$y < [$box yMax] && $y + $::row_height > [$box yMin]} {
      lappend found $y
    }
  }
  return $found
}

proc add_span {inst} {
  set box [$inst getBBox]
  set kind [expr {[is_fill $inst] ? "fill" : "blocked"}]
  if {[[$inst getMaster] isBlock] || [$box dy] > $::row_height} {
    set ys [rows_under $box]
  } else {
    set ys [list [$box yMin]]
  }
  foreach y $ys {
    lappend ::${kind}($y) [list [$box xMin] [$box xMax] [$inst getName]]
  }
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  add_span $inst
}
foreach y [array names blocked] {
  set blocked($y) [lsort -integer -index 0 $blocked($y)]
}
puts "Indexed [llength $rows] rows"

# Place a new cell at the legal spot nearest a point, removing the fill under it
# Rows are tried outward from the point, and in each row the free spans between blocking
# cells; the nearest site that fits wins.
set removed_fill {}
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $::rows {
    lassign $row row_y row_x0 row_x1 site orient
    set dy [expr {abs($row_y - $y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} continue
    set spans [expr {[info exists ::blocked($row_y)] ? $::blocked($row_y) : {}}]
    set free_start $row_x0
    foreach span [concat $spans [list [list $row_x1 $row_x1 end]]] {
      lassign $span start end
      set free_end [expr {min($start, $row_x1)}]
      if {$free_end - $free_start >= $width} {
        set want [expr {$x - $width / 2}]
        set want [expr {max($free_start, min($want, $free_end - $width))}]
        set want [expr {$row_x0 + (($want - $row_x0) / $site) * $site}]
        if {$want < $free_start} {
          set want [expr {$want + $site}]
        }
        if {$want + $width <= $free_end} {
          set cost [expr {$dy + abs($want + $width / 2 - $x)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $want $row_y $orient]
          }
        }
      }
      set free_start [expr {max($free_start, $end)}]
    }
  }
  if {![llength $best]} {
    error "no room for [$inst getName]"
  }
  lassign $best cost new_x new_y orient

  # take out the fill that the cell covers
  set kept {}
  if {[info exists ::fill($new_y)]} {
    foreach span $::fill($new_y) {
      lassign $span start end name
      if {$start < $new_x + $width && $end > $new_x} {
        set filler [[ord::get_db_block] findInst $name]
        if {$filler ne "NULL"} {
          lappend ::removed_fill $name
          odb::dbInst_destroy $filler
        }
      } else {
        lappend kept $span
      }
    }
    set ::fill($new_y) $kept
  }
  $inst setOrient $orient
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
  lappend ::blocked($new_y) [list $new_x [expr {$new_x + $width}] [$inst getName]]
  set ::blocked($new_y) [lsort -integer -index 0 $::blocked($new_y)]
  return $cost
}

proc release_span {inst} {
  set y [[$inst getBBox] yMin]
  set name [$inst getName]
  if {[info exists ::blocked($y)]} {
    set ::blocked($y) [lsearch -all -inline -not -index 2 -exact $::blocked($y) $name]
  }
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Database name of a netlist name: the database keeps bus brackets of flattened names escaped
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Connect a pin, also to a clock or scan enable net that the tree builders hold
proc connect_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

# Add the new registers as scan flops beside their siblings
# Each takes its sibling's cell, clock and scan enable, and enters the sibling's scan chain
# just ahead of it, so chains keep their order and grow by one flop each time.
set new_insts {}
foreach entry $eco_new_registers {
  lassign $entry name synth_master sibling_name
  set sibling [$block findInst $sibling_name]
  if {$sibling eq "NULL"} {
    error "sibling $sibling_name is not in the database"
  }
  set master [$sibling getMaster]
  if {[scan_master_name $synth_master] eq "" || ![string match SDF* [$master getName]]} {
    error "$name: $synth_master has no scan twin like [$master getName]"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  foreach pin {CLK SE} {
    connect_pin [$inst findITerm $pin] [[$sibling findITerm $pin] getNet]
  }
  set scan_in [$sibling findITerm SI]
  connect_pin [$inst findITerm SI] [$scan_in getNet]
  disconnect_pin $scan_in
  dict set scan_links $name $sibling_name
  lappend new_insts $inst
}

# Add the logic cells of the new cones
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}

# Connect the cones, and hand the changed registers their new data
set old_data_nets {}
foreach entry $eco_connections {
  lassign $entry inst_name pin kind first second
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$kind eq "new"} {
    set net [$block findNet $first]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $first]
    }
  } else {
    set source [$block findInst $first]
    if {$source eq "NULL"} {
      error "no released instance $first"
    }
    set net [[$source findITerm $second] getNet]
    if {$net eq "NULL"} {
      error "$first/$second drives no net"
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_data_nets [[$iterm getNet] getName]
    disconnect_pin $iterm
  }
  connect_pin $iterm $net
}

# Each new flop's output continues its scan chain into the sibling
dict for {name sibling_name} $scan_links {
  set output [[$block findInst $name] findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [db_name ${name}_scan]]
  }
  connect_pin [[$block findInst $sibling_name] findITerm SI] [$output getNet]
}

# Remove the logic that drove the changed registers' old data and now drives nothing
set swept {}
set pending $old_data_nets
while {[llength $pending]} {
  set pending [lassign $pending net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set loads [llength [$net getBTerms]]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} continue
  set master_name [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG)} $master_name] || [[$driver getMaster] isBlock]} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
    }
  }
  lappend swept "[$driver getName] $master_name"
  release_span $driver
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "Swept [llength $swept] cells of the old cones"

# Place the new cells
# A register goes beside its sibling. A logic cell goes to the mean of the pins that it
# connects, with the registers fixed, and the mean is taken again a few times so that
# chains of new cells spread between their ends.
array set target {}
foreach inst $new_insts {
  set name [$inst getName]
  if {[dict exists $scan_links $name]} {
    set target($name) [center_of [$block findInst [dict get $scan_links $name]]]
  }
}
proc neighbour_pins {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] in {CLK SE}} continue
    if {[$net getITermCount] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found $other
      }
    }
  }
  return $found
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $scan_links $name]} continue
    set xs {}
    set ys {}
    foreach other [neighbour_pins $inst] {
      set other_inst [$other getInst]
      set other_name [$other_inst getName]
      if {[info exists target($other_name)]} {
        lassign $target($other_name) x y
      } elseif {![$other_inst isPlaced]} {
        continue
      } elseif {[[$other_inst getMaster] isBlock]} {
        # a partition's or macro's pin, not its middle
        set box [$other getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [center_of $other_inst] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      set target($name) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
set placed_cost 0
foreach inst $new_insts {
  set name [$inst getName]
  if {![info exists target($name)]} {
    error "no place found for $name"
  }
  lassign $target($name) x y
  incr placed_cost [place_near $inst $x $y]
}
puts [format "Placed %d new cells, %.1f um from their targets in all" [llength $new_insts] \
  [ord::dbu_to_microns $placed_cost]]

global_connect
check_placement -verbose

# Route the new and touched nets
# A pin without an access point (DRT-1231) can stop the detailed router on a net that was
# not touched: that net's wires are taken up as well and the router runs again.
proc route_touched {before} {
  set touched [destroy_touched_wires $before]
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt \
        -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER -verbose 1} message]} {
      return $touched
    }
    puts "Detailed routing stopped: $message"
    set blocked_nets [regexp -all -inline {net ([^ ,;]+)} $message]
    if {![llength $blocked_nets]} {
      error "detailed routing failed: $message"
    }
    foreach {match name} $blocked_nets {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  error "detailed routing failed three times"
}
set touched [route_touched $before]
puts "Routed $touched new or touched nets"
lappend report "nets_routed_first $touched"

# Keep repair off the released cells
proc hold_released {value} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::released [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
}

# Repair the new paths on extracted wires, in rounds
# Hold buffers and resized cells are placed again by the same search, so released cells
# still do not move.
for {set round 1} {$round <= $ECO_ROUNDS} {incr round} {
  extract_wires
  read_tree_constraints
  set setup_slack [worst_slack -max -corner $slow]
  set hold_slack [worst_slack -min -corner $fast]
  set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "Round %d: setup %.1f ps, hold %.1f ps, %d slew and load violations" \
    $round $setup_slack $hold_slack $limit_violations]
  lappend report [format "round_%d setup %.1f hold %.1f limits %d" $round $setup_slack $hold_slack $limit_violations]
  if {$setup_slack >= 0 && $hold_slack >= $ECO_HOLD_MARGIN && $limit_violations == 0} {
    break
  }
  set round_before [net_signatures]
  global_route -start_incremental
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
  }
  hold_released 1
  if {$limit_violations} {
    repair_design
  }
  if {$setup_slack < 0} {
    repair_timing -setup -skip_pin_swap
  }
  hold_released 0
  mend_hold $HOLD_CELLS $ECO_HOLD_MARGIN $SETUP_GUARD

  # place what repair added or resized
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} continue
    if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]} continue
    if {[dict exists $existing $name]} {
      release_span $inst
    }
    lassign [center_of $inst] x y
    place_near $inst $x $y
    lappend new_insts $inst
  }
  global_connect
  check_placement -verbose
  set round_touched [route_touched $round_before]
  puts "Round $round routed $round_touched nets again"
}

# Fill the gaps left beside the new cells
set fill_before [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $FILL_CELLS
global_connect
check_placement -verbose
set fill_added [expr {[llength [$block getInsts]] - $fill_before}]

# Check, save and report
set router_violations [check_routing $::env(STAGE_DIR)/drc.rpt]
save_stage
extract_wires
read_tree_constraints

# Report the paths into the new and changed registers at both corners
set endpoints {}
foreach entry $eco_new_registers {
  lappend endpoints [lindex $entry 0]
}
lappend endpoints {*}$eco_changed_registers
set pins {}
foreach name $endpoints {
  lappend pins {*}[get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
}
if {[llength $pins] != [llength $endpoints]} {
  error "found [llength $pins] data pins of [llength $endpoints] new and changed registers"
}
set paths_file $::env(STAGE_DIR)/new_paths.rpt
file delete $paths_file
foreach {corner kind} [list $slow max $fast min] {
  report_checks -corner $corner -path_delay $kind -to $pins -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
  foreach pin $pins {
    lappend report [format "new_path %s %s %s %.1f" $kind $corner [get_full_name $pin] [pin_slack $pin $kind $corner]]
  }
}

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![is_fill $inst]} {
    incr added
    lappend report "added [$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]]"
  }
}
foreach line $swept {
  lappend report "swept $line"
}
foreach name $removed_fill {
  lappend report "fill_removed $name"
}
set channel [open $report_file w]
puts $channel [join $report "\n"]
close $channel
write_stage_summary eco_patch cells_added $added cells_swept [llength $swept] \
  fill_removed [llength $removed_fill] fill_added $fill_added router_violations $router_violations
