# Metal-only change on a released final database

source [file join [file dirname [info script]] setup.tcl]
load_stage
set_wire_estimates
set block [ord::get_db_block]
set slow [lindex $lib_corners 0]
set fast [lindex $lib_corners end]
set report_file $::env(STAGE_DIR)/eco_report.txt
set report {}

# Record every cell with its master, place, orientation and status
proc cell_records {} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $records
}
set cells_before [cell_records]
set before [net_signatures]

# Read the connection table
set connections {}
set channel [open $::env(METAL_CONNECTIONS)]
set line_number 0
foreach line [split [read $channel] "\n"] {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  if {[llength $line] != 2} {
    error "connection table line $line_number: expected a pin and a net, read '$line'"
  }
  lassign $line pin net_name
  if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name]} {
    error "connection table line $line_number: '$pin' is not instance/pin"
  }
  lappend connections [list $line_number $inst_name $term_name $net_name]
}
close $channel
puts "Read [llength $connections] connections from $::env(METAL_CONNECTIONS)"

# Check every pin and net before changing anything
# A spare's input must still be on its group's tie net and its output on no net. A
# released pin may move, and is recorded with its old net. A net that does not exist yet
# must get exactly one driver from the table.
set new_nets {}
set new_drivers {}
set moves {}
foreach connection $connections {
  lassign $connection line_number inst_name term_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "connection table line $line_number: no instance $inst_name"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL"} {
    error "connection table line $line_number: $inst_name has no pin $term_name"
  }
  set old_net [$iterm getNet]
  set old_name [expr {$old_net eq "NULL" ? "open" : [$old_net getName]}]
  set output [expr {[$iterm getIoType] eq "OUTPUT"}]
  if {[regexp {^(spare_g\d+)_} $inst_name -> group]} {
    if {$output && $old_name ne "open"} {
      error "connection table line $line_number: spare output $inst_name/$term_name already drives $old_name"
    }
    if {!$output && $old_name ne "${group}_tie_net"} {
      error "connection table line $line_number: spare input $inst_name/$term_name is on $old_name, not on ${group}_tie_net"
    }
  }
  if {$net_name ne "open" && [$block findNet $net_name] eq "NULL"} {
    dict lappend new_nets $net_name $line_number
    if {$output} {
      dict lappend new_drivers $net_name $inst_name/$term_name
    }
  }
  lappend moves [list $iterm $inst_name/$term_name $old_name $net_name]
}
dict for {net_name lines} $new_nets {
  set drivers [expr {[dict exists $new_drivers $net_name] ? [dict get $new_drivers $net_name] : {}}]
  if {[llength $drivers] != 1} {
    error "new net $net_name (lines [lsort -unique -integer $lines]) has [llength $drivers] drivers in the table"
  }
  if {[llength $lines] < 2} {
    error "new net $net_name (line $lines) has no load in the table"
  }
}

# Move the pins, with new global routes held below the change's top layer
# Spares and revision ties are dont_touch, which the move lifts for a moment and gives back.
set_routing_layers -signal $::MIN_ROUTING_LAYER-$::env(METAL_TOP_LAYER) -clock $::MIN_ROUTING_LAYER-$::env(METAL_TOP_LAYER)
global_route -start_incremental
foreach move $moves {
  lassign $move iterm pin old_name net_name
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net_name ne "open"} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      lappend report "net_created $net_name"
    }
    $iterm connect $net
  }
  $inst setDoNotTouch $held
  lappend report "moved $pin $old_name $net_name"
}

# Highest routing level that a net's wire reaches, vias by their upper layer
proc wire_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

# Take up the wires of every net whose pins changed, and route them again below the top
# layer of the change. A net whose wire already runs above that layer keeps its wire, and
# the router joins its new pins to it, so that the upper layers stay as they are.
set top_level [[[$block getTech] findLayer $::env(METAL_TOP_LAYER)] getRoutingLevel]
set touched 0
set kept {}
set rerouted {}
dict for {name terms} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  incr touched
  set net [$block findNet $name]
  if {[wire_top_level $net] > $top_level} {
    lappend kept $name
  } else {
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Touched $touched nets, kept the wires of [llength $kept]: $kept"
lappend report "nets_touched $touched" "wires_kept $kept"
if {[info exists ::env(METAL_HOOKS)] && $::env(METAL_HOOKS) ne ""} {
  source $::env(METAL_HOOKS)
  hold_net_layers $rerouted $::MIN_ROUTING_LAYER $::env(METAL_TOP_LAYER)
}
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt \
  -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER -verbose 1

# Stop if any cell was added, removed, moved, resized or released
set cells_after [cell_records]
set cell_faults {}
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend cell_faults "removed $name"
  } elseif {[dict get $cells_after $name] ne $record} {
    lappend cell_faults "changed $name: $record -> [dict get $cells_after $name]"
  }
}
dict for {name record} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend cell_faults "added $name [lindex $record 0]"
  }
}
if {[llength $cell_faults]} {
  puts [join [lrange $cell_faults 0 19] "\n"]
  error "the change touched [llength $cell_faults] cells"
}
lappend report "cells_unchanged [dict size $cells_after]"

# Check the routing and save
set router_violations [check_routing $::env(STAGE_DIR)/drc.rpt]
lappend report "router_violations $router_violations"
save_stage
extract_wires
read_tree_constraints

# Report the paths into the new flop and into prdata[4] at both corners
set paths_file $::env(STAGE_DIR)/new_paths.rpt
file delete $paths_file
foreach endpoint $::env(METAL_ENDPOINTS) {
  foreach {side corner} [list max $slow min $fast] {
    report_checks -path_delay $side -corner $corner -to [get_pins $endpoint] -fields {slew cap fanout} \
      -digits 1 >> $paths_file
    lappend report [format "new_path %s %s %s %.1f" $side $corner $endpoint [pin_slack $endpoint $side $corner]]
  }
}
set channel [open $report_file w]
puts $channel [join $report "\n"]
close $channel
write_stage_summary metal router_violations $router_violations
