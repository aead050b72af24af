# Re-timing of one level by class of path

set level $::env(RETIME_LEVEL)
set name [expr {[info exists ::env(RETIME_NAME)] ? $::env(RETIME_NAME) : $level}]
set mode $::env(RETIME_MODE)
set corner $::env(RETIME_CORNER)
set sdc_file $::env(RETIME_SDC)
set report_dir $::env(RETIME_REPORT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set build_root $::env(BUILD_ROOT)
set database [expr {[info exists ::env(RETIME_DB)] ? $::env(RETIME_DB) : ""}]
set netlist [expr {[info exists ::env(RETIME_NETLIST)] ? $::env(RETIME_NETLIST) : ""}]
set parasitics $::env(RETIME_SPEF)
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]
file mkdir $report_dir
set tag "$name $mode $corner"

# Stop before timing when an input is missing
proc require {path} {
  if {![file exists $path]} {
    puts "retime: FAIL $::tag, $path is missing"
    exit 1
  }
}

# Take the cell, macro and partition lists of the level
source [file join [file dirname [file normalize [info script]]] $level settings.tcl]

# Read the cells, macros and partition views of one corner
puts "retime: $tag with [file tail $sdc_file]"
define_corners $corner
set corner_tag [string toupper $corner]
set libraries {}
foreach vt $VT_LIST {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                 OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                 SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner_tag]
  }
}
foreach master $MACRO_MASTERS {
  lappend libraries $platform_dir/lib/NLDM/$master.lib
}
foreach block $BLOCKS {
  lappend libraries $build_root/$block/abstract/${block}_$corner.lib
}
foreach library $libraries {
  require $library
  read_liberty -corner $corner $library
}

# Load the layout and its parasitics
if {$database ne ""} {
  require $database
  puts "retime: reading $database"
  read_db $database
} else {
  require $netlist
  puts "retime: reading $netlist"
  read_verilog $netlist
  link_design $level
}
require $parasitics
puts "retime: parasitics from $parasitics"
read_spef -corner $corner $parasitics

# Apply the grade's constraints behind the built tree
# The port budgets count from the mean clock arrival, which needs the tree marked as built.
require $sdc_file
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
with_output_to_variable setup_text {check_setup -verbose}
set channel [open $report_dir/check_setup.rpt w]
puts $channel $setup_text
close $channel
puts "retime: check_setup wrote [llength [regexp -all -inline -line {^Warning.*$} $setup_text]] warnings"

# Clock gate enables and the level's own registers
proc gate_enables {} {
  get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"
}

proc own_registers {} {
  set found {}
  foreach cell [all_registers] {
    if {[get_property $cell ref_name] ni $::BLOCKS} {
      lappend found $cell
    }
  }
  return $found
}

proc core_registers {{skipped {}}} {
  set found {}
  foreach cell [all_registers -clock core_clk] {
    if {[get_property $cell ref_name] in $::BLOCKS} continue
    set name [get_full_name $cell]
    set named 0
    foreach pattern $skipped {
      if {[string match $pattern $name]} {
        set named 1
      }
    }
    if {!$named} {
      lappend found $cell
    }
  }
  return $found
}

proc partition_cells {} {
  set found {}
  foreach block $::BLOCKS {
    lappend found {*}[get_cells -filter "ref_name == $block" *]
  }
  return $found
}

# Path classes of each level
# Each class has its name, its checks and a script that returns its report_checks options.
# other_registers holds the core clock register paths that end outside the named classes.
# The crossings are false paths for hold, so they are judged on setup alone.
set classes(lpm_class) {
  mask_hash {setup hold} {list -to [get_cells sram_address*]}
  sram_read {setup hold} {list -from [get_cells g_way*.u_sram.u_macro] -to [get_cells g_way*.u_way.read_code*]}
  correction {setup hold} {list -from [get_cells g_way*.u_way.read_code*] \
    -to [get_cells {g_way*.u_way.entry* g_way*.u_way.corrected* g_way*.u_way.uncorrectable*}]}
  compare_stash {setup hold} {list -to [get_cells hit*]}
  ports_in {setup hold} {list -from [all_inputs -no_clocks]}
  ports_out {setup hold} {list -to [all_outputs]}
  gate_enable {setup hold} {list -to [gate_enables]}
  other_registers {setup hold} {list -from [core_registers] -to [core_registers {sram_address* g_way*.u_way.read_code*
    g_way*.u_way.entry* g_way*.u_way.corrected* g_way*.u_way.uncorrectable* hit*}]}
}
set classes(lpm_update) {
  hash_candidates {setup hold} {list -to [get_cells u_sequencer.u_node_table.test_*]}
  visited_test {setup hold} {list -to [get_cells {u_sequencer.u_node_table.present* u_sequencer.u_node_table.node_*}]}
  ports_in {setup hold} {list -from [all_inputs -no_clocks]}
  ports_out {setup hold} {list -to [all_outputs]}
  register_clock {setup hold} {list -from [all_registers -clock reg_clk -clock_pins] \
    -to [all_registers -clock reg_clk -data_pins]}
  crossings_to_core {setup} {list -from [get_clocks reg_clk] -to [get_clocks core_clk]}
  crossings_to_register {setup} {list -from [get_clocks core_clk] -to [get_clocks reg_clk]}
  gate_enable {setup hold} {list -to [gate_enables]}
  other_registers {setup hold} {list -from [core_registers] -to [core_registers {u_sequencer.u_node_table.*}]}
}
set classes(lpm_top) {
  sram_read {setup hold} {list -from [get_cells {u_nexthop.u_low.u_macro u_nexthop.u_high.u_macro}] \
    -to [get_cells u_nexthop.read_code*]}
  tbl_rdata {setup hold} {list -from [get_cells u_nexthop.read_code*] -to [get_cells u_nexthop.tbl_rdata*]}
  nexthop_result {setup hold} {list -from [get_cells u_nexthop.read_code*] -to [get_cells u_nexthop.rs_*]}
  lk_inputs {setup hold} {list -from [get_ports lk_* -filter "direction == input"]}
  lk_ready_rs_outputs {setup hold} {list -to [get_ports {lk_ready rs_*}]}
  gate_enable {setup hold} {list -to [gate_enables]}
  partition_inputs {setup hold} {list -from [own_registers] \
    -to [get_pins -of_objects [partition_cells] -filter "direction == input"]}
  partition_outputs {setup hold} {list -from [partition_cells] -to [own_registers]}
  partition_to_partition {setup hold} {list -from [partition_cells] \
    -to [get_pins -of_objects [partition_cells] -filter "direction == input"]}
  other_registers {setup hold} {list -from [core_registers] -to [core_registers {u_nexthop.read_code* u_nexthop.tbl_rdata*
    u_nexthop.rs_*}]}
}

# Worst slack, failing and timed endpoints of one check, over the paths of some options
proc path_figures {side options} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$options]
  set worst ""
  set worst_path ""
  set failing {}
  set timed {}
  foreach path $paths {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    dict set timed $endpoint 1
    if {$slack < 0} {
      dict set failing $endpoint 1
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
  }
  if {$worst eq ""} {
    return {}
  }
  list $worst [dict size $failing] [dict size $timed] \
    [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]
}

# Write the worst paths of one check to a report
proc write_paths {file side options} {
  with_output_to_variable text {report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pins slew capacitance fanout} -digits 1 {*}$options}
  set channel [open $file w]
  puts $channel $text
  close $channel
}

set failures {}
set lines [list "# level mode corner check class worst_slack_ps endpoints_failing"]
set side_of {setup max hold min}

# Judge the whole level
foreach check {setup hold} {
  set side [dict get $side_of $check]
  if {[catch {
    set figures [path_figures $side {}]
    write_paths $report_dir/all_$check.rpt $side {}
  } message]} {
    lappend failures "report of all $check paths failed: $message"
    continue
  }
  if {![llength $figures]} {
    lappend failures "no $check path is timed"
    lappend lines "$tag $check all unmatched unmatched"
    continue
  }
  lassign $figures worst failing timed
  lappend lines [format "%s %s all %.1f %d" $tag $check $worst $failing]
  puts [format "retime: %s all %.1f ps, %d of %d endpoints failing, total %.1f ps" \
    $check $worst $failing $timed [total_negative_slack -$side]]
}

# Judge each class of path
if {![info exists classes($level)]} {
  puts "retime: FAIL $tag, no classes for level $level"
  exit 1
}
foreach {class checks script} $classes($level) {
  if {[catch {set options [eval $script]} message]} {
    lappend failures "query of $class failed: $message"
    continue
  }

  # An empty -from or -to would time every path, so it counts as matching nothing.
  set empty [lmap {option objects} $options {if {[llength $objects]} continue; set option}]
  if {[llength $empty]} {
    lappend failures "$class finds no object for [join $empty {, }]"
    foreach check $checks {
      lappend lines "$tag $check $class unmatched unmatched"
    }
    puts "retime: $class finds no object for [join $empty {, }]"
    continue
  }

  foreach check $checks {
    set side [dict get $side_of $check]
    if {[catch {
      set figures [path_figures $side $options]
      write_paths $report_dir/${class}_$check.rpt $side $options
    } message]} {
      lappend failures "report of $class $check failed: $message"
      continue
    }
    if {![llength $figures]} {
      lappend failures "$class matches no $check path"
      lappend lines "$tag $check $class unmatched unmatched"
      puts "retime: $check $class matches no path"
      continue
    }
    lassign $figures worst failing timed from to
    lappend lines [format "%s %s %s %.1f %d" $tag $check $class $worst $failing]
    puts [format "retime: %s %s %.1f ps, %d of %d endpoints failing, %s to %s" \
      $check $class $worst $failing $timed $from $to]
  }
}

# Write the summary and the verdict
set channel [open $report_dir/summary.txt w]
puts $channel [join $lines "\n"]
close $channel
if {[llength $failures]} {
  foreach failure $failures {
    puts "retime: FAIL $tag, $failure"
  }
  exit 1
}
puts "retime: done $tag"
exit 0
