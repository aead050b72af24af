# Floorplan and scan check of a placed level

set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$level/settings.tcl
source $flow_dir/common.tcl
read_db $::env(CHECK_DB)

# Targets of the specification, per level
# Utilisation is cells, taps and macros over the core, in percent. Pin sides go by the first
# matching pattern. Aspect is the base outline's width over its height. A macro's pin edge must face free core space or, for a class partition,
# the spine through the update partition. Chains are {scan bit, clock}.
set targets {
  lpm_class {
    utilisation 52 tolerance 2.0 top_layer M6 keep_out_north 0
    aspect {0.8 1.25}
    pins {* east}
    orientations {fakeram_256x128 {R0 MY}}
    facing {fakeram_256x128 space}
    facing_space 14
    chains {{0 core_clk} {1 core_clk}}
  }
  lpm_update {
    utilisation 55 tolerance 2.0 top_layer M6 keep_out_north 0
    aspect {0.8 1.25}
    pins {reg_* north uq_* west cfg_* west ua_* east * south}
    orientations {fakeregfile_64x64 {R0 MY MX R180}}
    facing {fakeregfile_64x64 space}
    facing_space 14
    chains {{0 core_clk} {1 reg_clk}}
  }
  lpm_top {
    utilisation {} tolerance {} top_layer M7 keep_out_north 0.08
    aspect {1.5 1.7}
    pins {lk_* west rs_* east reg_* north * south}
    orientations {lpm_class {R0 MY} lpm_update {R0} fakeram7_256x256 {R0 MY} fakeram7_2048x39 {R0 MY}}
    facing {lpm_class spine fakeram7_256x256 space fakeram7_2048x39 space}
    facing_space 14
    partition_gap 10
    chains {{0 core_clk} {1 core_clk} {2 core_clk} {3 core_clk} {4 core_clk} {5 core_clk}
            {6 core_clk} {7 core_clk} {8 core_clk} {9 reg_clk}}
  }
}
set target [dict get $targets $level]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc result {name passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::misses
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

puts "Floorplan check of $level"

# Utilisation
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set goal [dict get $target utilisation]
if {$goal ne ""} {
  set tolerance [dict get $target tolerance]
  result utilisation [expr {abs($utilisation - $goal) <= $tolerance && $CORE_UTILIZATION == $goal}] \
    [format "%.1f%% placed, %s%% set, target %s%% within %s points" $utilisation $CORE_UTILIZATION $goal $tolerance]
} else {
  result utilisation 1 [format "%.1f%% placed, no target at this level" $utilisation]
}
puts [format "     die %.3f x %.3f um, core %.3f x %.3f um" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]

# Aspect ratio of the base outline
# The short revision keeps the base outline's width and takes the strip off its north edge.
set base_height [expr {[info exists BASE_DIE_HEIGHT] && $BASE_DIE_HEIGHT ne "" ? [ord::microns_to_dbu $BASE_DIE_HEIGHT] : [$die dy]}]
set aspect [expr {double([$die dx]) / $base_height}]
lassign [dict get $target aspect] aspect_low aspect_high
result aspect_ratio [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
  [format "%.2f wide to 1 high, target %s to %s" $aspect $aspect_low $aspect_high]

# Keep-out at the north edge of the base outline
set fraction [dict get $target keep_out_north]
if {$fraction > 0} {
  set limit [expr {[$die yMin] + round((1.0 - $fraction) * $base_height)}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    if {[[$inst getBBox] yMax] > $limit} {
      lappend intruders [plain_name $inst]
    }
  }
  if {$KEEP_OUT_NORTH != $fraction} {
    lappend intruders "settings:$KEEP_OUT_NORTH"
  }
  result keep_out_north [expr {![llength $intruders]}] \
    [format "%d instances above y = %.3f um %s" [llength $intruders] [microns $limit] [lrange $intruders 0 4]]
}

# Pin sides by prefix
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set side [pin_side [$bterm getName] [dict get $target pins]]
  set on_edge 0
  if {[llength [$bterm getBPins]]} {
    set box [$bterm getBBox]
    switch $side {
      north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
      south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
      west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
      east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
    }
  }
  if {!$on_edge} {
    lappend misplaced "[$bterm getName]:$side"
  }
}
if {$PIN_SIDES ne [dict get $target pins]} {
  lappend misplaced "settings:$PIN_SIDES"
}
result pin_sides [expr {![llength $misplaced]}] \
  "[expr {$pin_count - [llength $misplaced]}] of $pin_count pins on their edge [lrange $misplaced 0 4]"

# Macro orientation and what each pin edge faces
set orientations [dict get $target orientations]
set facing [dict get $target facing]
set space [ord::microns_to_dbu [dict get $target facing_space]]
set blocks {}
set spine_x ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
    if {[[$inst getMaster] getName] eq "lpm_update"} {
      set box [$inst getBBox]
      set spine_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}

# Edge of an instance that most of its signal pins touch
proc pin_edge {inst} {
  set box [$inst getBBox]
  set votes [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    foreach {side near} [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
                              south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]] {
      if {$near <= 1} {
        dict incr votes $side
      }
    }
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0
}

set wrong {}
foreach inst $blocks {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $orientations $master_name] || [$inst getOrient] ni [dict get $orientations $master_name]} {
    lappend wrong "[plain_name $inst]:[$inst getOrient]"
    continue
  }
  set rule [expr {[dict exists $facing $master_name] ? [dict get $facing $master_name] : "none"}]
  set side [pin_edge $inst]
  set box [$inst getBBox]
  if {$rule eq "spine"} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$spine_x eq "" || $side ne [expr {$centre < $spine_x ? "east" : "west"}]} {
      lappend wrong "[plain_name $inst]:$side-pins-away-from-spine"
    }
  } elseif {$rule eq "space"} {
    switch $side {
      west  {set front [list [expr {[$box xMin] - $space}] [$box yMin] [$box xMin] [$box yMax]]}
      east  {set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $space}] [$box yMax]]}
      south {set front [list [$box xMin] [expr {[$box yMin] - $space}] [$box xMax] [$box yMin]]}
      north {set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $space}]]}
    }
    lassign $front x0 y0 x1 y1
    set blocked [expr {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]}]
    foreach other $blocks {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {$x0 < [$other_box xMax] && [$other_box xMin] < $x1 && $y0 < [$other_box yMax] && [$other_box yMin] < $y1} {
        set blocked 1
      }
    }
    if {$blocked} {
      lappend wrong "[plain_name $inst]:$side-pins-blocked"
    }
  }
}
result macro_orientation [expr {![llength $wrong]}] \
  "[expr {[llength $blocks] - [llength $wrong]}] of [llength $blocks] macros turned as planned [lrange $wrong 0 3]"

# Gaps between partitions
if {[dict exists $target partition_gap]} {
  set limit [ord::microns_to_dbu [dict get $target partition_gap]]
  set parts [lmap inst $blocks {expr {[string match lpm_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  set far {}
  foreach inst $parts {
    set box [$inst getBBox]
    set nearest inf
    foreach other $parts {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      set dx [expr {max(0, max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax]))}]
      set dy [expr {max(0, max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax]))}]
      set nearest [expr {min($nearest, max($dx, $dy))}]
    }
    if {$nearest > $limit} {
      lappend far "[plain_name $inst]:[format %.2f [microns $nearest]]"
    }
  }
  result partition_gaps [expr {![llength $far]}] \
    "[expr {[llength $parts] - [llength $far]}] of [llength $parts] partitions within [dict get $target partition_gap] um of a neighbour $far"
}

# Scan chains: count, clock purity and ends
proc load_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Scan flop whose scan input a net reaches, through buffers and inverters that repair added
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach load [load_of $net] {
      set inst [$load getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$load getMTerm] getName] eq "SI" && [string match SDF* $master_name]} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Partition scan input that a net reaches, through buffers and inverters
proc next_partition_input {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach load [load_of $net] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock] && [string match scan_in* [[$load getMTerm] getName]]} {
        return $load
      }
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Whether a net reaches the chain's scan output port
proc reaches_tail {net bit} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$bit\]"} {
        return 1
      }
    }
    foreach load [load_of $net] {
      set inst [$load getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

set expected [dict get $target chains]
set chain_faults {}
set chained [dict create]
set passed_partitions {}
foreach chain $expected {
  lassign $chain bit clock
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set last ""
  set clocks {}
  set partitions {}
  while 1 {
    set flop [next_scan_flop $net]
    if {$flop ne ""} {
      incr length
      set last $flop
      dict set chained [$flop getId] 1
      set flop_clock [flop_clock $flop]
      if {$flop_clock ni $clocks} {
        lappend clocks $flop_clock
      }
      set net [[$flop findITerm QN] getNet]
      continue
    }
    # Go on from the partition's scan output of the same bit, whose own chain its level checks
    set input [next_partition_input $net]
    if {$input eq "" || [llength $partitions] > [llength $expected]} break
    set inst [$input getInst]
    set output_name [string map {scan_in scan_out} [[$input getMTerm] getName]]
    lappend partitions "[plain_name $inst]/$output_name"
    set net [[$inst findITerm $output_name] getNet]
  }
  lappend passed_partitions {*}$partitions
  if {![reaches_tail $net $bit]} {
    lappend chain_faults "chain $bit reaches no scan output"
  }
  if {$clocks ne "" && $clocks ne $clock} {
    lappend chain_faults "chain $bit clocks $clocks"
  }
  if {$last ne "" && [is_sync_first_stage $last]} {
    lappend chain_faults "chain $bit ends on [plain_name $last]"
  }
  puts [format "     chain %d: %d flops on %s, last %s, through %s" $bit $length [join $clocks ,] \
    [expr {$last eq "" ? "none" : [plain_name $last]}] [expr {[llength $partitions] ? [join $partitions ,] : "no partition"}]]
}
set loose 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match scan_out* $name] && "[plain_name $inst]/$name" ni $passed_partitions} {
      lappend chain_faults "[plain_name $inst]/$name on no chain"
    }
  }
}
# Spare flops stand outside the chains, with every input on their group's tie cell
set chain_flops {}
set spare_flops 0
foreach flop [scan_flops] {
  if {[string match spare_g* [$flop getName]]} {
    incr spare_flops
    if {[dict exists $chained [$flop getId]]} {
      lappend chain_faults "spare [$flop getName] on a chain"
    }
  } else {
    lappend chain_flops $flop
  }
}
foreach flop $chain_flops {
  if {![dict exists $chained [$flop getId]]} {
    incr loose
  }
}
if {$loose} {
  lappend chain_faults "$loose scan flops on no chain"
}
if {$spare_flops} {
  lappend chain_faults "($spare_flops spare flops outside the chains)"
}
if {[llength $SCAN_CHAINS] != [llength $expected]} {
  lappend chain_faults "settings give [llength $SCAN_CHAINS] chains"
}
result scan_chains [expr {![llength [lsearch -all -inline -not -glob $chain_faults (*]]}] \
  "[llength $expected] chains expected [join $chain_faults {, }]"

# Scan enable tree: every scan enable pin behind buffers, none driving more than the limit
set wide 0
set reached 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads [load_of $net]
  if {[llength $loads] > $SCAN_ENABLE_FANOUT} {
    incr wide
  }
  foreach load $loads {
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$load getMTerm] getName] eq "SE"} {
      incr reached
    }
  }
}
set scan_flop_count [llength $chain_flops]
result scan_enable_tree [expr {!$wide && $reached >= $scan_flop_count}] \
  "$reached enable pins reached for $scan_flop_count scan flops, $wide nets over $SCAN_ENABLE_FANOUT loads"

# Routing layers: settings, pins and the grid
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layer_faults {}
if {$MAX_ROUTING_LAYER ne $top_layer} {
  lappend layer_faults "signal layers end at $MAX_ROUTING_LAYER"
}
if {$PDN_TOP_LAYER ne $top_layer} {
  lappend layer_faults "grid ends at $PDN_TOP_LAYER"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set grid_top 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {![$box isVia] && [$layer getRoutingLevel] > $grid_top} {
        set grid_top [$layer getRoutingLevel]
      }
    }
  }
}
if {$grid_top != $top_level} {
  lappend layer_faults "grid reaches routing level $grid_top"
}
result routing_layers [expr {![llength $layer_faults]}] \
  "top layer $top_layer [lrange $layer_faults 0 4]"

if {$misses} {
  puts "Floorplan check of $level: $misses checks failed"
  exit 1
}
puts "Floorplan check of $level: all checks passed"
