# Flat timing of the top's ports

set platform_dir $::env(PLATFORM_DIR)
set build_root $::env(BUILD_ROOT)
set folder $::env(MODEL_FOLDER)
set corner $::env(MODEL_CORNER)
set output_load $::env(MODEL_LOAD)
set out_file $::env(MODEL_FLAT_OUT)
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

set vt_list {R L SL}
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeram7_256x256 fakeram7_2048x39}
set partitions {
  lpm_class {u_class0 u_class1 u_class2 u_class3}
  lpm_update {u_update}
}

# Read the cells and macros of one corner
puts "top_models_flat: $folder at the $corner corner"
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

# Link the final netlists of the partitions and of this revision's top
proc final_view {folder level extension} {
  set view $::build_root/$folder/final/$level.$extension
  if {![file exists $view]} {
    error "top_models_flat: $view is missing"
  }
  return $view
}
foreach level [dict keys $partitions] {
  read_verilog [final_view $level $level v]
}
read_verilog [final_view $folder lpm_top v]
link_design lpm_top

# Read the parasitics, each partition's once for every copy
read_spef -corner $corner [final_view $folder lpm_top spef]
dict for {level instances} $partitions {
  foreach instance $instances {
    read_spef -corner $corner -path $instance [final_view $level $level spef]
  }
}

# Apply the constraints that the models were written from
# The partitions' own constraints derate their typical-only macros, as the top's do its own.
set ::clock_tree_built 1
source $::env(MODEL_SDC)
set partition_macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $partition_macros
set_timing_derate -late -cell_delay 1.10 $partition_macros
set_propagated_clock [all_clocks]

# Time the reset pins as plain register inputs
# A model has no arc for a path delay bound. It states the setup of the capturing register
# against the clock port instead, so the bound is taken off here too. Hold exceptions stay.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach port $inputs {
  unset_path_exceptions -setup -from $port
}

# Take off the port budgets and set the load of the check
foreach clock $clocks {
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}
set port_clock ""
set_load $output_load $outputs

# Path reports of every port against one clock, launched and captured by that clock
proc port_reports {condition clock} {
  if {$::port_clock ne ""} {
    unset_input_delay -clock $::port_clock $::inputs
    unset_output_delay -clock $::port_clock $::outputs
  }
  set ::port_clock $clock
  set_input_delay 0 -clock $clock $::inputs
  set_output_delay 0 -clock $clock $::outputs
  set records {}
  foreach port $::inputs {
    foreach edge {rise fall} {
      foreach side {max min} {
        with_output_to_variable paths {
          report_checks -${edge}_from $port -to [get_clocks $clock] -path_delay $side -format json
        }
        lappend records [port_record $condition $clock $port input $edge $side $paths]
      }
    }
  }
  foreach port $::outputs {
    foreach edge {rise fall} {
      foreach side {max min} {
        with_output_to_variable paths {
          report_checks -from [get_clocks $clock] -${edge}_to $port -path_delay $side -format json
        }
        lappend records [port_record $condition $clock $port output $edge $side $paths]
      }
    }
  }
  puts "top_models_flat: $condition condition, $clock, [llength $records] reports"
  return $records
}

# Typical-only macros that any path of a port meets, against the clock of the pass
proc macro_reach {} {
  set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
  set macro_pins [get_pins -of_objects $macros]
  foreach port $::inputs {
    foreach path [find_timing_paths -from $port -to $macro_pins -unconstrained \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set macro [get_cells -of_objects [get_property $path endpoint]]
      dict lappend ::reach [get_full_name $port] [get_property $macro ref_name]
    }
  }
  foreach port $::outputs {
    foreach path [find_timing_paths -from $macros -to $port -unconstrained -group_path_count 1000] {
      set macro [get_cells -of_objects [get_property $path startpoint]]
      dict lappend ::reach [get_full_name $port] [get_property $macro ref_name]
    }
  }
}

proc port_record {condition clock port direction edge side paths} {
  format {{"condition": "%s", "clock": "%s", "port": "%s", "direction": "%s", "edge": "%s", "side": "%s", "paths": %s}} \
    $condition $clock [get_full_name $port] $direction $edge $side $paths
}

# Report with ideal ports, which the models take at their first slew index
set records {}
set reach {}
foreach clock $clocks {
  lappend records {*}[port_reports ideal $clock]
  macro_reach
}

# Report again behind the drivers of the constraints
# The drivers set the slews at the ports, and their own delays are left out when the
# arcs are read from the reports.
set channel [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set drivers 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    eval $line
    incr drivers
  }
}
if {!$drivers} {
  error "top_models_flat: $::env(SDC_FILE) sets no driving cell"
}
foreach clock $clocks {
  lappend records {*}[port_reports driven $clock]
}

# Write the reports
set channel [open $out_file w]
puts $channel "\{\"folder\": \"$folder\", \"corner\": \"$corner\", \"load_ff\": $output_load, \"records\": \["
puts $channel [join $records ",\n"]
set reach_items {}
dict for {port macros} $reach {
  lappend reach_items [format {"%s": ["%s"]} $port [join [lsort -unique $macros] {", "}]]
}
puts $channel "\], \"macro_reach\": \{[join $reach_items {, }]\}\}"
close $channel
puts "top_models_flat: [llength $records] reports written to [file tail $out_file]"
exit 0
