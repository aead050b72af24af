# Idle and full-load power of the whole block

set platform_dir $::env(PLATFORM_DIR)
set build_root $::env(BUILD_ROOT)
set constraints_dir $::env(CONSTRAINTS_DIR)
set report_dir $::env(POWER_REPORT_DIR)
set top_folder $::env(POWER_TOP_FOLDER)
set scope $::env(POWER_SCOPE)
set thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]
set_thread_count $thread_count
file mkdir $report_dir

set vt_list {R L SL}
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeram7_256x256 fakeram7_2048x39}
set partitions {
  lpm_class {u_class0 u_class1 u_class2 u_class3}
  lpm_update {u_update}
}

# Set the limits, in percent
set ratio_limit 15.0
set annotated_min 99.0
set unknown_max 1.0

# Write the summary and stop, after a failure that leaves nothing to measure
set figures [list "top $top_folder"]
proc stop_with {reason} {
  set channel [open $::report_dir/summary.txt w]
  puts $channel [join [concat $::figures [list "result FAIL" "fail $reason"]] "\n"]
  close $channel
  puts "idle_power: FAIL, $reason"
  exit 1
}

# Read the cells and macros at the typical corner
puts "idle_power: typical corner"
foreach vt $vt_list {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                 OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                 SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt TT]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# Link the final netlists of every level, the top's from the revision's folder
set final_views [dict create lpm_class $build_root/lpm_class/final/lpm_class \
  lpm_update $build_root/lpm_update/final/lpm_update lpm_top $build_root/$top_folder/final/lpm_top]
dict for {level views} $final_views {
  foreach view [list $views.v $views.spef] {
    if {![file exists $view]} {
      stop_with "$view is missing"
    }
  }
  puts "idle_power: reading $views.v"
  read_verilog $views.v
}
link_design lpm_top

# Read the parasitics, each partition's once for every copy
read_spef [dict get $final_views lpm_top].spef
dict for {level instances} $partitions {
  foreach instance $instances {
    puts "idle_power: parasitics of $level for $instance"
    read_spef -path $instance [dict get $final_views $level].spef
  }
}

# Apply the top's functional constraints, a speed grade's own where the run names them
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(POWER_CONSTRAINTS)] ? $::env(POWER_CONSTRAINTS) : "lpm_top.func.sdc"}]
puts "idle_power: constraints $constraints"
source $constraints_dir/$constraints
set_propagated_clock [all_clocks]

# Sort the standard cells by level
# Filler and tap cells have no Liberty cell, and macros are left out, so every sum below is
# standard-cell power.
set hierarchical {}
foreach cell [get_cells -filter "is_hierarchical == true" *] {
  dict set hierarchical [get_full_name $cell] 1
}
set macro_filter "is_hierarchical == false && liberty_cell != NULL && ref_name !~ fake*"
set level_cells [dict create lpm_top [get_cells -filter $macro_filter *]]
dict for {level instances} $partitions {
  foreach instance $instances {
    dict set level_cells $instance [get_cells -filter $macro_filter $instance/*]
  }
}

# Count the pins with an activity of their own
proc annotated_share {} {
  with_output_to_variable text {report_activity_annotation}
  set own 0
  set all 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> origin count]} {
      incr all $count
      if {$origin in {saif vcd user}} {
        incr own $count
      }
    }
  }
  if {$all == 0} {
    stop_with "report_activity_annotation counted no pin"
  }
  return [list $own $all]
}

# Give one window's activity to every cell pin
# The simulator writes each net once, under the instance that declares it, and no cell pins,
# so read_saif places only the ports and the macro pins. Each net's activity is then set on
# every cell pin that the net reaches through the hierarchy.
proc read_activity {window path} {
  if {![file exists $path]} {
    stop_with "$window activity $path is missing"
  }
  puts "idle_power: $window activity from $path"

  # Clear the previous window's activity
  unset_power_activity -pins [get_pins -hierarchical -filter "is_hierarchical == false" *] -input_ports [get_ports *]
  if {[lindex [annotated_share] 0] > 0} {
    stop_with "activity of the previous window remains"
  }

  if {[catch {with_output_to_variable text {read_saif -scope $::scope $path}} message]} {
    stop_with "read_saif could not read $path: $message"
  }
  if {![regexp {Annotated (\d+) pin} $text -> read_pins] || $read_pins == 0} {
    stop_with "read_saif placed no pin of $path under $::scope"
  }

  set channel [open $path]
  set duration 0
  set time_unit 0
  set stack {}
  set depth [llength [split $::scope /]]
  set nets 0
  set unmatched 0
  set unknown_time 0.0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\(TIMESCALE (\d+) (s|ms|us|ns|ps|fs)\)$} $line -> count unit]} {
      set time_unit [expr {$count * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
      continue
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend stack [string map {\\ ""} $name]
    } elseif {$line eq "(NET"} {
      lappend stack ""
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name low high unknown toggles]} {
      set owner [join [lrange $stack $depth end-1] /]
      if {[lrange $stack 0 $depth-1] ne [split $::scope /] || ($owner ne "" && ![dict exists $::hierarchical $owner])} {
        continue
      }
      if {$duration == 0 || $time_unit == 0} {
        stop_with "$path gives no duration or time scale before its first net"
      }
      set net [sta::find_net [join [concat $owner [list [string map {\\ ""} $name]]] /]]
      if {$net eq "NULL"} {
        incr unmatched
        continue
      }
      incr nets
      set unknown_time [expr {$unknown_time + $unknown}]
      set pins {}
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![$pin is_hierarchical]} {
          lappend pins $pin
        }
      }
      $iterator finish
      if {[llength $pins]} {
        set known [expr {$low + $high}]
        set duty [expr {$known > 0 ? double($high) / $known : 0.5}]
        set density [expr {$toggles / ($duration * $time_unit) * [sta::unit_scale time]}]
        set_power_activity -pins $pins -density $density -duty $duty
      }
    } elseif {[string match "(*" $line] && ![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)} $line]} {
      close $channel
      stop_with "$path line not understood: $line"
    }
  }
  close $channel
  if {$nets == 0} {
    stop_with "$path holds no net of the design under $::scope"
  }
  if {$unmatched > 0} {
    stop_with "$unmatched nets of $path are not in the design"
  }
  return [list duration_ns [expr {$duration * $time_unit * 1e9}] nets $nets \
            unknown_pct [expr {100.0 * $unknown_time / ($nets * double($duration))}]]
}

# Read the power of every group from a report, in mW
proc group_power {text} {
  set groups {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
          stop_with "report_power value $value of $group not understood"
        }
      }
      dict set groups $group [lmap value [list $internal $switching $leakage $total] {expr {$value * 1e3}}]
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      stop_with "report_power gave no $group line"
    }
  }
  return $groups
}

# Sum the power of a set of cells from their own lines, in mW
proc cells_power {cells} {
  with_output_to_variable text {report_power -instances $cells -digits 4}
  set sums {0.0 0.0 0.0 0.0}
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+$} $line -> internal switching leakage total]
        && [string is double -strict $total]} {
      set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value * 1e3}}]
      incr count
    }
  }
  if {$count != [llength $cells]} {
    stop_with "report_power listed $count of [llength $cells] cells"
  }
  return $sums
}

# Measure each window
set windows {load idle}
set standard {}
foreach window $windows {
  set activity [read_activity $window $::env(POWER_[string toupper $window]_ACTIVITY)]
  set expected_ns $::env(POWER_[string toupper $window]_NS)
  if {abs([dict get $activity duration_ns] - $expected_ns) > 0.001} {
    stop_with [format "%s activity lasts %.3f ns, the window %.3f ns" $window [dict get $activity duration_ns] $expected_ns]
  }
  lassign [annotated_share] own all
  set share [expr {100.0 * $own / $all}]
  puts [format "idle_power: %s window %.1f ns, %d nets, %d of %d pins annotated (%.2f%%), %.2f%% unknown" \
    $window [dict get $activity duration_ns] [dict get $activity nets] $own $all $share [dict get $activity unknown_pct]]
  if {$share < $annotated_min} {
    stop_with [format "%s activity reaches %.2f%% of the pins, under %.0f%%" $window $share $annotated_min]
  }
  if {[dict get $activity unknown_pct] > $unknown_max} {
    stop_with [format "%s activity is unknown for %.2f%% of the net time, over %.0f%%" $window [dict get $activity unknown_pct] $unknown_max]
  }

  with_output_to_variable report {report_power -digits 4}
  set channel [open $report_dir/${window}_report_power.rpt w]
  puts $channel $report
  close $channel
  set groups [group_power $report]
  set cell_sum [lmap total [dict get $groups Total] macro [dict get $groups Macro] {expr {$total - $macro}}]
  set standard_mw [lindex $cell_sum 3]
  dict set standard $window $standard_mw

  # Write the window's figures
  set lines [list "window $window" "activity $::env(POWER_[string toupper $window]_ACTIVITY)" \
    [format "duration_ns %.1f" [dict get $activity duration_ns]] \
    [format "annotated_pins %d of %d, %.2f%%" $own $all $share] \
    [format "unknown_net_time_pct %.3f" [dict get $activity unknown_pct]] \
    "group internal_mw switching_mw leakage_mw total_mw"]
  dict for {group values} $groups {
    lappend lines [format "%s %.4f %.4f %.4f %.4f" $group {*}$values]
  }
  lappend lines [format "standard_cell %.4f %.4f %.4f %.4f" {*}$cell_sum]
  lappend lines "level internal_mw switching_mw leakage_mw total_mw cells"
  set level_total 0.0
  dict for {level cells} $level_cells {
    set values [cells_power $cells]
    set level_total [expr {$level_total + [lindex $values 3]}]
    lappend lines [format "%s %.4f %.4f %.4f %.4f %d" $level {*}$values [llength $cells]]
  }
  set channel [open $report_dir/$window.txt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [format "idle_power: %s standard-cell power %.3f mW (macros %.3f mW)" $window $standard_mw [lindex [dict get $groups Macro] 3]]

  # Check that the levels add up to the groups
  if {abs($level_total - $standard_mw) > 0.005 * $standard_mw} {
    stop_with [format "%s levels add up to %.3f mW, the groups to %.3f mW" $window $level_total $standard_mw]
  }
}

# Compare the windows
set load_mw [dict get $standard load]
set idle_mw [dict get $standard idle]
if {$load_mw <= 0.0} {
  stop_with "load power is zero"
}
set ratio [expr {100.0 * $idle_mw / $load_mw}]
lappend figures [format "load_mw %.3f" $load_mw] [format "idle_mw %.3f" $idle_mw] \
  [format "ratio_pct %.2f" $ratio] [format "limit_pct %.1f" $ratio_limit]
if {$ratio > $ratio_limit} {
  stop_with [format "idle ratio %.2f%% over %.1f%%" $ratio $ratio_limit]
}
set channel [open $report_dir/summary.txt w]
puts $channel [join [concat $figures [list "result PASS"]] "\n"]
close $channel
puts [format "idle_power: PASS, idle %.3f mW, load %.3f mW, ratio %.2f%% (limit %.1f%%)" $idle_mw $load_mw $ratio $ratio_limit]
exit 0
