# Shared layout procedures

# Scan twin of a plain flop master, empty for other cells
# Only the inverting flops have one: SDFH and SDFL drive QN alone.
proc scan_master_name {name} {
  if {[regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    return SDF${edge}x${drive}${suffix}
  }
  return ""
}

# Standard-cell area once flops are scan flops, and macro area
proc netlist_areas {} {
  set db [ord::get_db]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set scan_name [scan_master_name [$master getName]]
    if {$scan_name ne ""} {
      set master [$db findMaster $scan_name]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

# Macro instances of one master, sorted by name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Round to the nearest multiple of the step
proc round_near {value step} {
  expr {round(round($value / $step) * $step * 1000) / 1000.0}
}

# Round up to a multiple of the step
proc round_up {value step} {
  expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}
}

# Plain name of an instance, without escapes
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# Clock port behind a register's clock pin, through buffers, inverters and clock gates
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Scan flops of the design
proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Whether a flop is the first stage of a synchroniser
proc is_sync_first_stage {inst} {
  regexp $::SYNC_FIRST_STAGE [plain_name $inst]
}

# Edge of the die that a port's pin must stand on, by the first matching prefix
proc pin_side {name sides} {
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return ""
}

# Restrict each port to its edge
proc constrain_pin_sides {sides} {
  set edges {north top south bottom west left east right}
  set by_side [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [pin_side [$bterm getName] $sides]
    if {$side eq ""} {
      error "no edge is given for port [$bterm getName]"
    }
    dict lappend by_side $side [$bterm getName]
  }
  dict for {side names} $by_side {
    set_io_pin_constraint -region [dict get $edges $side]:* -pin_names $names
  }
}

# Clock arrivals at the register and macro clock pins of one clock at one corner
# Each pin gets its early and late arrival, in ps.
proc clock_arrivals {clock corner} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} continue
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      dict set arrivals [get_full_name $pin] [list $early $late]
    }
  }
  return $arrivals
}

# Write the figures of a stage to summary.txt in its folder
# Setup at the slow corner, hold at the fast one, and the spread of each clock's arrivals.
proc write_stage_summary {stage args} {
  set block [ord::get_db_block]
  set slow [lindex $::lib_corners 0]
  set fast [lindex $::lib_corners end]
  set lines [list "level $::level" "stage $stage"]
  lappend lines [format "setup_wns_ps %.1f" [worst_slack -max -corner $slow]]
  lappend lines [format "setup_tns_ps %.1f" [total_negative_slack -max -corner $slow]]
  lappend lines [format "hold_wns_ps %.1f" [worst_slack -min -corner $fast]]
  lappend lines [format "hold_tns_ps %.1f" [total_negative_slack -min -corner $fast]]
  lappend lines "slew_violations [sta::max_slew_violation_count]"
  lappend lines "capacitance_violations [sta::max_capacitance_violation_count]"
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set registers {}
    set blocks {}
    dict for {pin times} [clock_arrivals $name $slow] {
      set master [get_name [get_lib_cells -of_objects [get_cells -of_objects [get_pins $pin]]]]
      if {$master in $::BLOCKS} {
        dict set blocks $pin $times
      } else {
        dict set registers $pin $times
      }
    }
    if {[dict size $registers]} {
      set means [lmap {pin times} $registers {expr {([lindex $times 0] + [lindex $times 1]) / 2}}]
      set lates [lmap {pin times} $registers {lindex $times 1}]
      lappend lines "${name}_sinks [dict size $registers]"
      lappend lines [format "${name}_insertion_max_ps %.1f" [tcl::mathfunc::max {*}$lates]]
      lappend lines [format "${name}_insertion_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]]
      lappend lines [format "${name}_skew_ps %.1f" [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
    }
    # Partition clock pins, whose registers lie behind the latency of the partition's view
    if {[dict size $blocks]} {
      set means [lmap {pin times} $blocks {expr {([lindex $times 0] + [lindex $times 1]) / 2}}]
      set lates [lmap {pin times} $blocks {lindex $times 1}]
      lappend lines "${name}_partition_pins [dict size $blocks]"
      lappend lines [format "${name}_partition_pin_max_ps %.1f" [tcl::mathfunc::max {*}$lates]]
      lappend lines [format "${name}_partition_pin_skew_ps %.1f" [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
    }
  }
  set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
  if {[llength $enables]} {
    lappend lines [format "clock_gate_setup_ps %.1f" [tcl::mathfunc::min {*}[lmap pin $enables {pin_slack $pin max $slow}]]]
    lappend lines [format "clock_gate_hold_ps %.1f" [tcl::mathfunc::min {*}[lmap pin $enables {pin_slack $pin min $fast}]]]
  }
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  lappend lines "placed_cells $cells"
  lappend lines [format "cell_area_um2 %.1f" $cell_area]
  foreach {name value} $args {
    lappend lines "$name $value"
  }
  lappend lines "runtime_s [expr {[clock seconds] - $::stage_start}]"
  set channel [open $::env(STAGE_DIR)/summary.txt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts "Summary of $stage:\n  [join [lrange $lines 2 end] "\n  "]"
}

# Overflow in a congestion report of the global router, as tracks and gcell edges
proc routing_overflow {report} {
  set tracks 0
  set edges 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {congestion:(\d+)} $line -> over]} {
        incr tracks $over
        incr edges
      }
    }
    close $channel
  }
  return [list $tracks $edges]
}

# Global routing with the congestion report of the stage
proc route_globally {args} {
  global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt {*}$args
}

# Legalize cells that repairs added or moved, and route their nets again
proc legalize_routed {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
}

# Pins and places of every net, to find the nets that an edit touched
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

# Remove the wires of nets that are new or whose pins changed or moved since a snapshot
proc destroy_touched_wires {before} {
  set touched 0
  dict for {name terms} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  return $touched
}

# Worst slack at one pin, at one corner, on the setup (max) or hold (min) side
proc pin_slack {pin side corner} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -to $pin] 0]
  if {$path eq ""} {
    return 1e6
  }
  get_property $path slack
}

# Mend hold misses one buffer at a time
# Repair pads with whole buffers, which at the ports of a partition can cost more setup slack
# than the slow corner has. Each endpoint gets buffers, the first cell of the list that
# leaves setup at the slow corner above the guard each time, until hold at the fast corner
# clears the margin. Paths can be limited to some startpoints.
proc mend_hold {cells margin guard {from {}}} {
  set slow [lindex $::lib_corners 0]
  set fast [lindex $::lib_corners end]
  set block [ord::get_db_block]
  set mended 0
  set options [expr {[llength $from] ? [list -from $from] : {}}]
  set paths [find_timing_paths -path_delay min -corner $fast -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $margin {*}$options]
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set iterm [$block findITerm [get_full_name $pin]]
    for {set count 0} {$count < 4} {incr count} {
      set placed 0
      foreach cell $cells {
        set former [$iterm getNet]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
          -buffer_name hold_mend_$::mend_index -net_name hold_mend_net_$::mend_index]
        incr ::mend_index
        if {[pin_slack $pin max $slow] >= $guard} {
          set placed 1
          break
        }
        set buffer [$block findInst [get_full_name $buffer]]
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect $former
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      if {!$placed} break
      if {[pin_slack $pin min $fast] >= $margin} {
        incr mended
        break
      }
    }
  }
  puts "Hold mended at $mended of [llength $paths] endpoints"
  return $mended
}
set mend_index 0

# Registers whose D pins the input ports reach through buffers alone
proc input_port_flops {} {
  set found {}
  foreach port [all_inputs -no_clocks] {
    set pending [list [[ord::get_db_block] findNet [get_full_name $port]]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^BUF} $master_name]} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master_name] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      }
    }
  }
  lsort -unique $found
}

# Give registers the same cell in another threshold voltage
proc swap_threshold {insts vt} {
  set db [ord::get_db]
  set swapped 0
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    set other [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_$vt]]
    if {$other ne "NULL" && [$other getName] ne $name} {
      $inst swapMaster $other
      incr swapped
    }
  }
  return $swapped
}

# Put a buffer between each port and the cells that it meets directly
# An input port needs one where it feeds anything but a buffer or an inverter, an output port
# where anything else drives it. Registers and partitions count too, so that even a reset
# that goes straight into a synchroniser or a partition gets its buffer.
proc buffer_ports_alone {buffer_cell} {
  set block [ord::get_db_block]
  set index 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set logic 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] != ([$bterm getIoType] eq "OUTPUT")} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|TIE)} [$master getName]]} {
        set logic 1
      }
    }
    if {!$logic} continue
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -buffer_name port_buffer_$index -net_name port_net_$index
    incr index
  }
  return $index
}

# Nets and buffers of the tree below a port, as pairs of kind and name
proc port_tree {name} {
  set objects {}
  set pending [list [[[ord::get_db_block] findBTerm $name] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend objects net [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend objects inst [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $objects
}

# Repair slew and load, on the nets of the held ports too
# The constraints hold the scan enable constant, and its tree is kept from timing repair, so
# repair would leave it alone. The net switches between modes, though, and its slew counts
# in each of them.
proc repair_design_all {} {
  set block [ord::get_db_block]
  set held {}
  foreach port $::HELD_PORTS {
    foreach {kind name} [port_tree $port] {
      set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $kind $name
      }
    }
  }
  if {[llength $::HELD_PORTS]} {
    unset_case_analysis [get_ports $::HELD_PORTS]
  }
  repair_design
  if {[llength $::HELD_PORTS]} {
    read_tree_constraints
  }
  foreach {kind name} $held {
    set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
    if {$object ne "NULL"} {
      $object setDoNotTouch 1
    }
  }
}

# Read the constraints behind a built clock tree
# Port budgets count from the mean clock arrival, which the constraints take when they are
# read, so they are read again whenever the parasitics change.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  set unmatched [read_constraints]
  set_propagated_clock [all_clocks]
  return $unmatched
}

# Extract the routed wires and hand them to the timer, keeping the SPEF in the stage folder
proc extract_wires {} {
  set spef $::env(STAGE_DIR)/$::level.spef
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Check the routed layout against the rules, and count the violations in the report
proc check_routing {report} {
  drt::check_drc -output_file $report
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Draw each pin of a placement file with its recorded shape
# The file holds one pin_shape line for each box, in database units.
proc read_pin_shapes {path} {
  set block [ord::get_db_block]
  set channel [open $path]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[string index [string trim $line] 0] in {"#" ""}} continue
    lassign $line command name layer x_min y_min x_max y_max status
    if {$command ne "pin_shape"} {
      error "$path: unreadable line: $line"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "$path names $name, which the design does not have"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus $status
    incr count
  }
  close $channel
  return $count
}

# Record the shapes of every placed pin, for a later layout of the same outline
proc write_pin_shapes {path} {
  set channel [open $path w]
  puts $channel "# Pin shapes of the $::level floorplan in database units, written by its floorplan stage"
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $channel [list pin_shape [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
      }
    }
  }
  close $channel
}
