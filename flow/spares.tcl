# Spare cell stage

source [file join [file dirname [info script]] setup.tcl]
load_stage
set block [ord::get_db_block]
source $::env(SPARE_TARGETS)

# Spare group contents as {kind master count}, as in release 1.2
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
set halo [ord::microns_to_dbu $MACRO_ROWS_HALO]

# Index the rows and the spans that fixed cells hold
# Taps, macros and partitions stay where they are, with a halo around each block. The logic
# is still only placed, so the legalizer moves it off the new cells afterwards.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set blocked {}

proc block_span {x0 x1 y0 y1} {
  foreach row $::rows {
    set y [lindex $row 0]
    if {$y < $y1 && $y + $::row_height > $y0} {
      lappend ::blocked($y) [list $x0 $x1]
    }
  }
}

foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  block_span [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}] \
    [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]
}
puts "Indexed [llength $rows] rows"

# Free position nearest a point for a run of cells of the given width
proc free_site {width x y} {
  set best {}
  foreach row $::rows {
    lassign $row row_y row_x0 row_x1 site orient
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} continue
    set spans [expr {[info exists ::blocked($row_y)] ? [lsort -integer -index 0 $::blocked($row_y)] : {}}]
    set free_start $row_x0
    foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
      lassign $span start end
      set free_end [expr {min($start, $row_x1)}]
      if {$free_end - $free_start >= $width} {
        set want [expr {max($free_start, min($x - $width / 2, $free_end - $width))}]
        set want [expr {$row_x0 + (($want - $row_x0 + $site - 1) / $site) * $site}]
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
    error "no free site near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
  }
  return [lrange $best 1 end]
}

# Place cells side by side at the free position nearest a point, and fix them there
proc place_fixed {insts x y} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [free_site $width $x $y] at_x at_y orient
  block_span $at_x [expr {$at_x + $width}] $at_y [expr {$at_y + $::row_height}]
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $at_x $at_y
    $inst setPlacementStatus FIRM
    incr at_x [[$inst getMaster] getWidth]
  }
}

proc new_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

# Add the spare groups, each with its own tie cell on every input
# Each group stands as two rows of cells around its target. The flop stays free of
# dont_touch, which would stop the clock tree builder.
set spare_count 0
set group 0
foreach point $spare_targets {
  lassign $point x_um y_um
  set x [ord::microns_to_dbu $x_um]
  set y [ord::microns_to_dbu $y_um]
  set prefix [format "spare_g%02d" $group]
  set tie [new_inst $spare_tie ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach entry $spare_mix {
    lassign $entry kind master_name count
    for {set index 0} {$index < $count} {incr index} {
      set inst [new_inst $master_name ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }
  set half [expr {([llength $members] + 1) / 2}]
  place_fixed [lrange $members 0 $half-1] $x [expr {$y + $row_height / 2}]
  place_fixed [lrange $members $half end] $x [expr {$y - $row_height / 2}]
  foreach inst $members {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr spare_count [expr {[llength $members] - 1}]
  incr group
}
puts "Placed $spare_count spare cells and $group tie cells in $group groups"

# Put each revision bit's pair of tie cells side by side, all pairs beside the registers
# that read them
# A later metal-only change moves a bit's net from one cell of its pair to the other.
set pairs {}
for {set bit 0} {$bit < 8} {incr bit} {
  set pair {}
  foreach role {tie other} {
    set inst [$block findInst u_apb_port.u_revision.u_bit${bit}_$role]
    if {$inst ne "NULL"} {
      lappend pair $inst
    }
  }
  if {[llength $pair] == 2} {
    lappend pairs $pair
  } elseif {[llength $pair]} {
    error "revision bit $bit has one tie cell of its pair"
  }
}
if {[llength $pairs]} {
  set x_sum 0
  set y_sum 0
  set loads 0
  foreach pair $pairs {
    foreach inst $pair {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set box [[$load getInst] getBBox]
          incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
          incr loads
        }
      }
    }
  }
  if {!$loads} {
    error "the revision ties drive no register"
  }
  set x [expr {$x_sum / $loads}]
  set y [expr {$y_sum / $loads}]
  foreach pair $pairs {
    place_fixed $pair $x $y
    foreach inst $pair {
      $inst setDoNotTouch 1
    }
  }
  puts [format "Placed %d revision tie pairs at %.3f %.3f um" [llength $pairs] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Move the logic off the new cells
global_connect
detailed_placement
check_placement -verbose

read_constraints
set_wire_estimates
estimate_parasitics -placement
write_stage_summary spares spare_groups $group spare_cells $spare_count revision_pairs [llength $pairs]
save_stage
