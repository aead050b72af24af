# Scan stitch by location

source [file join [file dirname [info script]] setup.tcl]
load_stage

set db [ord::get_db]
set block [ord::get_db_block]

# Centre of an instance, an instance pin or a port, in database units
proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Order objects along horizontal bands, alternating direction
proc serpentine {objects band} {
  set keyed {}
  foreach object $objects {
    lassign [centre $object] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $object]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# Split a list into nearly equal consecutive parts
proc split_even {items parts} {
  set result {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

# Remove a cell whose outputs drive nothing, and the drivers that only fed it
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      return
    }
    lappend inputs $net
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]]} continue
    set loaded 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded} continue
    foreach driver $drivers {
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq $net} {
          $iterm disconnect
        }
      }
      remove_unloaded $driver
    }
    odb::dbNet_destroy $net
  }
}

# Group the scan flops by clock
set by_clock [dict create]
foreach flop [scan_flops] {
  set clock [flop_clock $flop]
  if {$clock eq ""} {
    error "no clock port found behind [plain_name $flop]"
  }
  dict lappend by_clock $clock $flop
}
dict for {clock flops} $by_clock {
  puts "Clock $clock: [llength $flops] scan flops"
}

# Chain ends: the scan_in port, or the partition output that drives the scan_out port
# A chain that passes through a partition keeps the port wiring of the RTL at the
# partition's scan input, and the top's flops follow the partition's scan output. With
# scan_en low the partitions' inputs then equal the RTL's.
set chains {}
foreach chain $SCAN_CHAINS {
  lassign $chain bit clock
  set head [$block findBTerm "scan_in\[$bit\]"]
  set tail_port [$block findBTerm "scan_out\[$bit\]"]
  if {$head eq "NULL" || $tail_port eq "NULL"} {
    error "scan ports of chain $bit are missing"
  }
  set head_net [$head getNet]
  if {$head_net eq "NULL"} {
    set head_net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $head connect $head_net
  }
  set partition_output ""
  set net [$tail_port getNet]
  while {$net ne "NULL" && $partition_output eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set net NULL
    if {$driver eq ""} break
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
      set partition_output $driver
    } elseif {[string match BUF* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {$partition_output ne ""} {
    set head $partition_output
  }
  dict set chains $bit [dict create clock $clock head $head head_net $head_net \
    partition_output $partition_output tail $tail_port]
}

# Deal each clock's flops to its chains in bands, nearest tail first
set band [expr {[ord::microns_to_dbu 10.0]}]
dict for {clock flops} $by_clock {
  set bits [dict keys [dict filter $chains script {bit chain} {expr {[dict get $chain clock] eq $clock}}]]
  if {![llength $bits]} {
    error "no scan chain is given for the $clock flops"
  }
  set free [split_even [serpentine $flops $band] [llength $bits]]
  foreach bit $bits {
    set tail [dict get $chains $bit tail]
    set best 0
    set best_distance inf
    set index 0
    foreach part $free {
      set gap [expr {min([distance [lindex $part 0] $tail], [distance [lindex $part end] $tail])}]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    dict set chains $bit flops [lindex $free $best]
    set free [lreplace $free $best $best]
  }
}

# Start each chain next to its scan input and end it next to its tail
# The flop nearest the tail goes last unless it is a synchroniser's first stage, since
# that stage may go metastable and must not drive the scan output.
proc nearest {objects target {skip_sync 0}} {
  set best -1
  set best_distance inf
  set index 0
  foreach object $objects {
    set gap [distance $object $target]
    if {$gap < $best_distance && !($skip_sync && [is_sync_first_stage $object])} {
      set best $index
      set best_distance $gap
    }
    incr index
  }
  return $best
}

dict for {bit chain} $chains {
  if {![dict exists $chain flops]} {
    puts "Chain $bit: no flops of its own"
    continue
  }
  set flops [dict get $chain flops]
  set last [nearest $flops [dict get $chain tail] 1]
  if {$last < 0} {
    error "chain $bit holds only synchroniser first stages"
  }
  set end [lindex $flops $last]
  set flops [lreplace $flops $last $last]
  set first [nearest $flops [dict get $chain head]]
  if {$first >= 0} {
    set start [lindex $flops $first]
    set flops [lreplace $flops $first $first]
    if {[llength $flops] && [distance [lindex $flops 0] $start] > [distance [lindex $flops end] $start]} {
      set flops [lreverse $flops]
    }
    set flops [linsert $flops 0 $start]
  }
  dict set chains $bit flops [concat $flops [list $end]]
}

# Take the chain order of another revision where one is given
# The flops are the same registers in every revision, so each chain keeps its order and the
# test patterns of one revision serve the other.
if {[info exists SCAN_ORDER] && $SCAN_ORDER ne ""} {
  source $SCAN_ORDER
  set placed_flops {}
  dict for {bit chain} $chains {
    if {[dict exists $chain flops]} {
      lappend placed_flops {*}[lmap flop [dict get $chain flops] {$flop getName}]
    }
  }
  set ordered_flops {}
  dict for {bit names} $scan_order {
    if {![dict exists $chains $bit]} {
      error "scan order names chain $bit, which this level does not have"
    }
    set flops {}
    foreach name $names {
      set flop [$block findInst $name]
      if {$flop eq "NULL"} {
        error "scan order names $name, which is not in the design"
      }
      lappend flops $flop
      lappend ordered_flops $name
    }
    dict set chains $bit flops $flops
  }
  if {[lsort $placed_flops] ne [lsort $ordered_flops]} {
    error "scan order of $SCAN_ORDER does not hold exactly the scan flops of this design"
  }
  puts "Scan order taken from $SCAN_ORDER"
}

# Record the chain order
set order_file [open $::env(STAGE_DIR)/scan_order.tcl w]
puts $order_file "# Scan chain order of $::level, written by the scan stitch stage"
puts $order_file "set scan_order \[dict create\]"
dict for {bit chain} $chains {
  if {[dict exists $chain flops]} {
    puts $order_file [list dict set scan_order $bit [lmap flop [dict get $chain flops] {$flop getName}]]
  }
}
close $order_file

# Stitch the chains
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
dict for {bit chain} $chains {
  if {![dict exists $chain flops]} continue
  set flops [dict get $chain flops]
  set source_net [dict get $chain head_net]
  set partition_output [dict get $chain partition_output]
  if {$partition_output ne ""} {
    # Take the partition's scan output off the port and start the top's flops on it
    $partition_output disconnect
    set source_net [odb::dbNet_create $block "scan_chain_${bit}_partition_out"]
    $partition_output connect $source_net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $source_net
    set source_net [[$flop findITerm QN] getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "scan_out_[plain_name $flop]"]
      [$flop findITerm QN] connect $source_net
    }
  }
  # Drive scan_out through a buffer, in place of the partition or the constant that fed it
  set port [dict get $chain tail]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $port_net
  lassign [centre $port] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Chain %d: %d flops on %s, from %s to %s" $bit [llength $flops] [dict get $chain clock] \
    [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
}

# Buffer scan_en as a tree of local clusters
# Sinks are split by location until each group fits one buffer, level by level up to the port.
proc split_by_location {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex [centre $sink] 0}]
  set ys [lmap sink $sinks {lindex [centre $sink] 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lmap sink $sinks {list [lindex [centre $sink] [expr {$wide ? 0 : 1}]] $sink}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 $half-1] $limit] [split_by_location [lrange $sorted $half end] $limit]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set tree_master [$db findMaster $SCAN_ENABLE_BUFFER]

# Take down any buffers already on scan_en, keeping their loads
proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net ne "NULL"} {
        lappend loads {*}[leaf_loads $out_net]
        foreach load [$out_net getITerms] {
          $load disconnect
        }
        odb::dbNet_destroy $out_net
      }
      odb::dbInst_destroy $inst
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
$scan_enable setDoNotTouch 0
set sinks [leaf_loads $scan_enable]
foreach sink $sinks {
  $sink disconnect
  $sink connect $scan_enable
}
set tree {}
set depth 0
while {[llength $sinks] > $SCAN_ENABLE_FANOUT} {
  incr depth
  set next {}
  set index 0
  foreach group [split_by_location $sinks $SCAN_ENABLE_FANOUT] {
    set name scan_en_tree_${depth}_$index
    set buffer [odb::dbInst_create $block $tree_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set x 0
    set y 0
    foreach sink $group {
      lassign [centre $sink] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      $sink disconnect
      $sink connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend next [$buffer findITerm A]
    incr index
  }
  puts "scan_en tree level $depth: $index buffers"
  set sinks $next
}

# Keep the tree as built
foreach object [concat $tree $scan_enable] {
  $object setDoNotTouch 1
}

# Join the supply pins of new cells
global_connect

save_stage
