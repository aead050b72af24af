# Placed timing at the slow corner

source [file join [file dirname [info script]] setup.tcl]
load_stage
set unmatched [read_constraints]
set_wire_estimates
estimate_parasitics -placement

set report_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set failures {}

# Check the constraints for gaps
if {$unmatched} {
  lappend failures "$unmatched constraint patterns match nothing"
}
check_setup -verbose > $report_dir/check_setup.rpt
set channel [open $report_dir/check_setup.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match Warning:* $line]} {
    lappend failures [string trim [string range $line 8 end]]
  }
}
close $channel

# Check that every supply pin is joined
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins are not connected"
}

# Check that macros lie inside the core on their own ground
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [plain_name $inst]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# Report slack and the worst paths
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set channel [open $report_dir/timing.rpt w]
puts $channel "level $level, slow corner, functional mode, placed"
puts $channel [format "wns_ps %.1f" $wns]
puts $channel [format "tns_ps %.1f" $tns]
puts $channel [format "target_wns_ps %.1f" $PLACED_WNS_TARGET]
set placed_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr placed_cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $channel "placed_cells $placed_cells"
puts $channel [format "cell_area_um2 %.1f" $cell_area]
foreach failure $failures {
  puts $channel "failure $failure"
}
close $channel
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 \
  > $report_dir/worst_paths.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {fanout} -digits 1 \
  > $report_dir/register_paths.rpt

# Report the paths that the level's settings single out
if {[info exists TIMING_FOCUS]} {
  foreach {name from_pattern} $TIMING_FOCUS {
    set focus_pins [get_pins -quiet $from_pattern]
    if {![llength $focus_pins]} {
      lappend failures "timing focus $name matches no pin"
      continue
    }
    report_checks -path_delay max -from $focus_pins -group_path_count 3 -endpoint_path_count 1 \
      -sort_by_slack -fields {fanout} -digits 1 > $report_dir/$name.rpt
    set focus_slack [get_property [lindex [find_timing_paths -from $focus_pins -path_delay max] 0] slack]
    set channel [open $report_dir/timing.rpt a]
    puts $channel [format "%s_wns_ps %.1f" $name $focus_slack]
    close $channel
  }
}

puts [format "Placed timing of %s: WNS %.1f ps, TNS %.1f ps, target WNS %.1f ps" \
  $level $wns $tns $PLACED_WNS_TARGET]
if {$wns < $PLACED_WNS_TARGET} {
  puts "Worst slack misses the placement target: see worst_paths.rpt"
}
if {[llength $failures]} {
  puts "Placed checks failed:\n  [join $failures "\n  "]"
  exit 1
}
