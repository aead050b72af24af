# Flat timing of the whole block

set platform_dir $::env(PLATFORM_DIR)
set build_root $::env(BUILD_ROOT)
set constraints_dir $::env(CONSTRAINTS_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_dir $::env(FLAT_REPORT_DIR)
set top_folder $::env(FLAT_TOP_FOLDER)
set top_run $::env(FLAT_TOP_RUN)
set case_script [expr {[info exists ::env(FLAT_CASE)] ? $::env(FLAT_CASE) : ""}]
set grade [expr {[info exists ::env(FLAT_GRADE)] ? $::env(FLAT_GRADE) : ""}]
set thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]
set_thread_count $thread_count
file mkdir $report_dir

set vt_list {R L SL}
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeram7_256x256 fakeram7_2048x39}
set partitions {
  lpm_class {u_class0 u_class1 u_class2 u_class3}
  lpm_update {u_update}
}

# Budgets of the plan at the slow corner, ps
set insertion_limit 595.0
set skew_limit 100.0

# Top constraints and crossing bound of the speed grade, none for 1.0 to 1.3
set crossing_bounds {"" 1000 1100mhz 909}
if {![dict exists $crossing_bounds $grade]} {
  puts "flat_timing: FAIL, no speed grade $grade"
  exit 1
}
set crossing_bound [dict get $crossing_bounds $grade]
set top_constraints [expr {$grade eq "" ? "lpm_top.$mode.sdc" : "lpm_top_$grade.$mode.sdc"}]

# Read the cells and macros of one corner
puts "flat_timing: $top_folder in $mode mode at the $corner corner"
define_corners $corner
set corner_tag [string toupper $corner]
foreach vt $vt_list {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                 OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                 SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner_tag]
  }
}
foreach master $macro_masters {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
}

# Final netlist and parasitics of a level
# Sign-off's own export and extraction are the reference, and the flow's serve before the
# levels have been signed off. The top's come from the revision's own folder and run.
proc level_views {level} {
  if {$::env(FLAT_VIEWS) eq "signoff"} {
    set folder [expr {$level eq "lpm_top" ? $::top_run : "$::build_root/signoff/$level"}]
    set views [list $folder/layout/final.v $folder/parasitics/[string toupper $::corner].spef]
  } else {
    set folder $::build_root/[expr {$level eq "lpm_top" ? $::top_folder : $level}]/final
    set views [list $folder/$level.v $folder/$level.spef]
  }
  foreach view $views {
    if {![file exists $view]} {
      puts "flat_timing: FAIL, $view is missing"
      exit 1
    }
  }
  return $views
}

# Link the final netlists of every level
foreach level {lpm_class lpm_update lpm_top} {
  set netlist [lindex [level_views $level] 0]
  puts "flat_timing: reading $netlist"
  read_verilog $netlist
}
link_design lpm_top

# Read the parasitics, each partition's once for every copy
read_spef -corner $corner [lindex [level_views lpm_top] 1]
dict for {level instances} $partitions {
  set parasitics [lindex [level_views $level] 1]
  foreach instance $instances {
    puts "flat_timing: parasitics of $level for $instance from $parasitics"
    read_spef -corner $corner -path $instance $parasitics
  }
}

# Apply the top's constraints of the mode
# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
if {$grade ne ""} {
  puts "flat_timing: speed grade $grade, $top_constraints"
}
source $constraints_dir/$top_constraints

# Add what the partitions' own constraints hold
# The bucket SRAMs and FIFO macros have a typical view only, as the top's SRAMs do.
set partition_macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $partition_macros
set_timing_derate -late -cell_delay 1.10 $partition_macros
# The register and core clocks meet only in the update partition's synchronisers, which the
# partition bounds to one core period without a hold check, in both modes.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_propagated_clock [all_clocks]

# Load a damaged case, for the check's own test
if {$case_script ne ""} {
  puts "flat_timing: applying $case_script"
  source $case_script
}

# Count the failing endpoints of each check
set failures {}
set lines [list "top $top_folder" "views $::env(FLAT_VIEWS)" "mode $mode" "corner $corner"]
if {$grade ne ""} {
  lappend lines "grade $grade"
}
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set violations [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  lappend lines [format "${check}_wns_ps %.1f" $wns]
  lappend lines [format "${check}_tns_ps %.1f" $tns]
  lappend lines "${check}_violations $violations"
  puts [format "flat_timing: %s worst slack %.1f ps, %d failing endpoints" $check $wns $violations]
  with_output_to_variable paths {report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1}
  set channel [open $report_dir/${check}_paths.rpt w]
  puts $channel $paths
  close $channel
  if {$wns < 0} {
    lappend failures [format "%s slack %.1f ps" $check $wns]
  }
}

# Measure each clock's arrivals at every register and macro clock pin
# Clock gates are left out, since their cells are the tree's and not its sinks.
if {$corner eq "ss" && $mode eq "func"} {
  foreach clock {core_clk reg_clk} {
    set head "($clock ^) r "
    set lates {}
    set worst_pin ""
    set worst_late -1e9
    set first_pin ""
    set first_late 1e9
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} continue
      with_output_to_variable text {report_arrival -digits 3 $pin}
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        lappend failures "no arrival of $clock read at [get_full_name $pin]"
        continue
      }
      lappend lates $late
      if {$late > $worst_late} {
        set worst_late $late
        set worst_pin [get_full_name $pin]
      }
      if {$late < $first_late} {
        set first_late $late
        set first_pin [get_full_name $pin]
      }
    }
    if {![llength $lates]} {
      lappend failures "no clock pin of $clock found"
      continue
    }
    set skew [expr {$worst_late - $first_late}]
    lappend lines "${clock}_sinks [llength $lates]"
    lappend lines [format "${clock}_insertion_max_ps %.1f" $worst_late]
    lappend lines [format "${clock}_insertion_min_ps %.1f" $first_late]
    lappend lines [format "${clock}_skew_ps %.1f" $skew]
    lappend lines "${clock}_latest_pin $worst_pin"
    lappend lines "${clock}_earliest_pin $first_pin"
    puts [format "flat_timing: %s at %d pins, insertion %.1f to %.1f ps, skew %.1f ps" \
      $clock [llength $lates] $first_late $worst_late $skew]
    if {$worst_late > $insertion_limit} {
      lappend failures [format "%s insertion %.1f ps over %.0f ps" $clock $worst_late $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s skew %.1f ps over %.0f ps" $clock $skew $skew_limit]
    }
  }
}

# Write the figures and the verdict
lappend lines "failures [llength $failures]"
set channel [open $report_dir/summary.txt w]
puts $channel [join $lines "\n"]
foreach failure $failures {
  puts $channel "fail $failure"
}
close $channel
if {[llength $failures]} {
  puts "flat_timing: FAIL $top_folder $mode $corner: [join $failures {, }]"
  exit 1
}
puts "flat_timing: PASS $top_folder $mode $corner"
exit 0
