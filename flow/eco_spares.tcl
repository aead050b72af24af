# Spare cells and revision ties on a released final database

source [file join [file dirname [info script]] setup.tcl]
load_stage
set_wire_estimates
set block [ord::get_db_block]
set slow [lindex $lib_corners 0]
set fast [lindex $lib_corners end]
source $::env(SPARE_TARGETS)
set functional [expr {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""}]
if {$functional} {
  source $::env(ECO_PATCH)
}
set report_file $::env(STAGE_DIR)/eco_report.txt
set report {}

# Spare group contents as {kind master count}
set spare_mix {
  {flop SDFHx1_ASAP7_75t_R 1}
  {nand2 NAND2x1_ASAP7_75t_R 2}
  {nor2 NOR2x1_ASAP7_75t_R 2}
  {inv INVx1_ASAP7_75t_R 2}
  {aoi21 AOI21x1_ASAP7_75t_R 1}
  {oai21 OAI21x1_ASAP7_75t_R 1}
  {xor2 XOR2x1_ASAP7_75t_R 1}
  {ao22 AO22x1_ASAP7_75t_R 1}
  {buf BUFx4_ASAP7_75t_R 1}
}
set spare_tie TIELOx1_ASAP7_75t_R
set halo [ord::microns_to_dbu 2.16]

# Record the released instances and nets
set released {}
set held {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
  dict set held [$inst getName] [$inst isDoNotTouch]
}
set before [net_signatures]
global_route -start_incremental

# Index rows, fill and blocked spans
# Fill and decap may give way to a new cell. A macro or partition blocks its span and a
# halo around it.
proc is_fill {inst} {
  regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set blocked {}
array set fill {}

proc add_span {inst} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {[[$inst getMaster] isBlock]} {
    set x0 [expr {$x0 - $::halo}]
    set x1 [expr {$x1 + $::halo}]
    set y0 [expr {$y0 - $::halo}]
    set y1 [expr {$y1 + $::halo}]
  }
  set kind [expr {[is_fill $inst] ? "fill" : "blocked"}]
  foreach row $::rows {
    set y [lindex $row 0]
    if {$y < $y1 && $y + $::row_height > $y0} {
      lappend ::${kind}($y) [list $x0 $x1 [$inst getName]]
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    add_span $inst
  }
}
foreach y [array names blocked] {
  set blocked($y) [lsort -integer -index 0 $blocked($y)]
}
puts "Indexed [llength $rows] rows"

# Place a new cell at the free site nearest a point, removing the fill under it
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

  # take out the fill under the cell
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

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Released instance by netlist name, whose brackets the database may hold escaped
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
  }
  return $inst
}

proc new_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  return $inst
}

proc signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

# Net that a cone reads for an input port: the output of the port's buffer if it has one
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

# Copy the changed registers' cones and sweep the old ones
set cone_insts {}
set swept {}
if {$functional} {
  foreach entry $eco_cells {
    lassign $entry name master_name
    lappend cone_insts [new_inst $master_name $name]
  }

  set old_data_nets {}
  foreach entry $eco_connections {
    lassign $entry inst_name pin kind first second
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$kind eq "new"} {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
    } elseif {$kind eq "port"} {
      set net [port_net $first]
    } else {
      set source [find_inst $first]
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
      $iterm disconnect
    }
    $iterm connect $net
  }

  # remove the logic that drove the old next state and now drives nothing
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
}

# Place the revision ties in pairs beside the read data registers
# Each bit's driving tie comes with the cones; the tie of the other value stands next to it
# with its output open.
array set target {}
set revision_insts {}
if {$functional} {
  set xs {}
  set ys {}
  foreach name $eco_changed_registers {
    set register [find_inst $name]
    if {$register eq "NULL"} {
      error "no register $name"
    }
    lassign [center_of $register] x y
    lappend xs $x
    lappend ys $y
  }
  set pair_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set pair_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  for {set bit 0} {$bit < 8} {incr bit} {
    set tie [$block findInst u_apb_port.u_revision.u_bit${bit}_tie]
    if {$tie eq "NULL"} {
      error "the cones hold no tie for revision bit $bit"
    }
    set other_master [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
    set other [new_inst $other_master u_apb_port.u_revision.u_bit${bit}_other]
    place_near $tie $pair_x $pair_y
    lassign [center_of $tie] x y
    place_near $other $x $y
    foreach inst [list $tie $other] {
      set target([$inst getName]) [center_of $inst]
      lappend revision_insts $inst
      lappend report "revision [$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]]"
    }
  }
}

# Place the cone cells at the mean of the pins that each connects
proc neighbour_pins {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found $other
      }
    }
  }
  return $found
}
set cone_logic {}
foreach inst $cone_insts {
  if {![info exists target([$inst getName])]} {
    lappend cone_logic $inst
  }
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $cone_logic {
    set xs {}
    set ys {}
    foreach other [neighbour_pins $inst] {
      set other_inst [$other getInst]
      set other_name [$other_inst getName]
      if {[info exists target($other_name)]} {
        lassign $target($other_name) x y
      } elseif {![$other_inst isPlaced]} {
        continue
      } else {
        lassign [center_of $other_inst] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      set target([$inst getName]) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $cone_logic {
  set name [$inst getName]
  if {![info exists target($name)]} {
    error "no place found for $name"
  }
  lassign $target($name) x y
  place_near $inst $x $y
}
puts "Placed [llength $cone_insts] cone cells and [llength $revision_insts] revision ties"

# Add the spare groups, each with its own tie cell on every input
set spare_insts {}
set group 0
foreach point $spare_targets {
  lassign $point x_um y_um
  set x [ord::microns_to_dbu $x_um]
  set y [ord::microns_to_dbu $y_um]
  set prefix [format "spare_g%02d" $group]
  set tie [new_inst $spare_tie ${prefix}_tie]
  place_near $tie $x $y
  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach entry $spare_mix {
    lassign $entry kind master_name count
    for {set index 0} {$index < $count} {incr index} {
      set inst [new_inst $master_name ${prefix}_${kind}_$index]
      foreach iterm [signal_inputs $inst] {
        $iterm connect $tie_net
      }
      place_near $inst $x $y
      lappend members $inst
    }
  }

  # Fix the group in place, and keep repair off it
  # The flop stays free of dont_touch, which would stop a later clock tree build.
  set x_sum 0
  set y_sum 0
  foreach inst $members {
    $inst setPlacementStatus FIRM
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    lassign [center_of $inst] cx cy
    incr x_sum $cx
    incr y_sum $cy
    lappend spare_insts $inst
  }
  set centre_x [ord::dbu_to_microns [expr {$x_sum / [llength $members]}]]
  set centre_y [ord::dbu_to_microns [expr {$y_sum / [llength $members]}]]
  lappend report [format "group %s target %.3f %.3f centre %.3f %.3f cells %d" $prefix $x_um $y_um \
    $centre_x $centre_y [llength $members]]
  incr group
}
puts "Placed [llength $spare_insts] spare and tie cells in $group groups"
foreach inst $revision_insts {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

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

# Keep repair off the released cells, and give each its own dont_touch back afterwards
# A released spare or tie keeps dont_touch through every round, so a later ECO on this
# database leaves it as it found it.
proc hold_fixed {hold} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::released $name]} {
      $inst setDoNotTouch [expr {$hold ? 1 : [dict get $::held $name]}]
    }
  }
}

# Repair the new paths on extracted wires, in rounds
set new_insts [concat $cone_insts $revision_insts $spare_insts]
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
  hold_fixed 1
  if {$limit_violations} {
    repair_design
  }
  if {$setup_slack < 0} {
    repair_timing -setup -skip_pin_swap
  }
  hold_fixed 0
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
filler_placement -prefix SPARE_FILL_ $FILL_CELLS
global_connect
check_placement -verbose
set fill_added [expr {[llength [$block getInsts]] - $fill_before}]

# Check, save and report
set router_violations [check_routing $::env(STAGE_DIR)/drc.rpt]
save_stage
extract_wires
read_tree_constraints

# Report the paths into the changed registers at both corners
if {$functional} {
  set pins {}
  foreach name $eco_changed_registers {
    lappend pins {*}[get_pins -quiet "[db_name $name]/D"]
  }
  if {[llength $pins] != [llength $eco_changed_registers]} {
    error "found [llength $pins] data pins of [llength $eco_changed_registers] changed registers"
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
write_stage_summary eco_spares cells_added $added cells_swept [llength $swept] spare_groups $group \
  fill_removed [llength $removed_fill] fill_added $fill_added router_violations $router_violations
