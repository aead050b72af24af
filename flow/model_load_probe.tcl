# Input pin loads of the top's timing model

set platform_dir $::env(PLATFORM_DIR)
set build_root $::env(BUILD_ROOT)
set folder $::env(PROBE_FOLDER)
set corner $::env(PROBE_CORNER)
set probe_side $::env(PROBE_SIDE)
set driver $::env(PROBE_DRIVER)
set probe_dir $::env(PROBE_DIR)
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]
file mkdir $probe_dir
if {$probe_side ni {model driven ideal}} {
  error "model_load_probe: unknown side $probe_side"
}

set vt_list {R L SL}
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeram7_256x256 fakeram7_2048x39}
set partitions {
  lpm_class {u_class0 u_class1 u_class2 u_class3}
  lpm_update {u_update}
}

proc final_view {folder level extension} {
  set view $::build_root/$folder/final/$level.$extension
  if {![file exists $view]} {
    error "model_load_probe: $view is missing"
  }
  return $view
}

# Read the cells and macros of one corner
puts "model_load_probe: $folder, $probe_side side, $corner corner"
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

# Find the clock ports of the constraints
set channel [open $::env(PROBE_SDC)]
set clock_ports [regexp -all -inline {create_clock\M[^\n]*\[get_ports\s+(\w+)\]} [read $channel]]
close $channel
set clock_ports [lmap {line name} $clock_ports {set name}]

if {$probe_side eq "model"} {
  # Read the port declarations of the top from its final netlist
  set channel [open [final_view $folder lpm_top v]]
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[llength $declarations] && [regexp {^\s*wire\M} $line]} {
      break
    }
  }
  close $channel
  if {![llength $declarations]} {
    error "model_load_probe: no port declarations in [final_view $folder lpm_top v]"
  }

  # Link the model in a wrapper that keeps the top's port names
  # Each port is wired straight to the model's pin, so the driver below sees the pin's lumped
  # capacitance, as it does in a chip netlist.
  read_liberty -corner $corner $::env(PROBE_MODEL)
  set wrapper $probe_dir/wrapper.v
  set channel [open $wrapper w]
  puts $channel "module lpm_top_probe ([join [lmap item $declarations {lindex $item 2}] {, }]);"
  foreach item $declarations {
    lassign $item direction range name
    puts $channel " $direction $range $name;"
  }
  puts $channel " lpm_top u_model ([join [lmap item $declarations {format {.%s(%s)} [lindex $item 2] [lindex $item 2]}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design lpm_top_probe
} else {
  # Link the final netlists and read the parasitics, each partition's once for every copy
  foreach level [dict keys $partitions] {
    read_verilog [final_view $level $level v]
  }
  read_verilog [final_view $folder lpm_top v]
  link_design lpm_top
  read_spef -corner $corner [final_view $folder lpm_top spef]
  dict for {level instances} $partitions {
    foreach instance $instances {
      read_spef -corner $corner -path $instance [final_view $level $level spef]
    }
  }
}

# Apply the constraints that the model was written from, as the model check does
set ::clock_tree_built 1
source $::env(PROBE_SDC)
set partition_macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $partition_macros
set_timing_derate -late -cell_delay 1.10 $partition_macros
set_propagated_clock [all_clocks]

# Take off the port budgets and the reset bounds
# Every data input is timed against each clock from a zero input delay. The clock ports stay
# ideal on both sides.
set inputs {}
set port_by_name {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] in $clock_ports} continue
  lappend inputs $port
  dict set port_by_name [get_full_name $port] $port
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach port $inputs {
  unset_path_exceptions -setup -from $port
}
foreach clock $clocks {
  unset_input_delay -clock $clock $inputs
}

# Slack of the worst path from a port edge, with arrival and slew at the port and the next pin
# The slack comes from the path end at full precision. The points come from the report, whose
# times carry four digits.
proc path_figures {port clock delay edge} {
  set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay]
  if {![llength $ends]} {
    return {}
  }
  with_output_to_variable text {
    report_checks -${edge}_from $port -to [get_clocks $clock] -path_delay $delay -format json
  }
  set data [lindex [regexp -inline {"source_path": \[(.*?)\n\s*\]} $text] 1]
  set points [regexp -all -inline {"pin": "([^"]*)",[^\{\}]*?"arrival": ([-+.e0-9]+),[^\{\}]*?"slew": ([-+.e0-9]+)} $data]
  if {[llength $points] < 8 || [lindex $points 1] ne [get_full_name $port]} {
    error "model_load_probe: unreadable report of [get_full_name $port] $delay $edge against $clock"
  }
  lassign [lrange $points 0 3] - - port_arrival port_slew
  lassign [lrange $points 4 7] - next_pin next_arrival next_slew
  list [get_property [lindex $ends 0] slack] {*}[lmap value [list $port_arrival $port_slew] {format %.4f [expr {$value * 1e12}]}] \
    $next_pin {*}[lmap value [list $next_arrival $next_slew] {format %.4f [expr {$value * 1e12}]}]
}

# Time every data input against each clock, one edge and side at a time
proc port_figures {label} {
  set found {}
  foreach clock $::clocks {
    set_input_delay 0 -clock $clock $::inputs
    foreach port $::inputs {
      foreach delay {max min} {
        foreach edge {rise fall} {
          set figures [path_figures $port $clock $delay $edge]
          if {[llength $figures]} {
            dict set found [list [get_full_name $port] $clock $delay $edge] $figures
          }
        }
      }
    }
    unset_input_delay -clock $clock $::inputs
    puts "model_load_probe: $label, $clock, [dict size $found] paths so far"
  }
  return $found
}

# Figures of one side, a path to a line
proc write_figures {file figures} {
  set channel [open $file w]
  dict for {key values} $figures {
    puts $channel [concat $key $values]
  }
  close $channel
}

proc read_figures {file} {
  set figures {}
  if {![file exists $file]} {
    error "model_load_probe: $file is missing"
  }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set figures [lrange $line 0 3] [lrange $line 4 end]
  }
  close $channel
  if {![dict size $figures]} {
    error "model_load_probe: $file holds no path"
  }
  return $figures
}

# Time the ports with the reference driver on both sides
# A driving cell adds only the part of its delay that grows with the load, so the model and the
# netlist are driven alike. The model's pin is a lumped capacitance and the netlist's port
# drives the extracted wire.
if {$probe_side ne "ideal"} {
  set_driving_cell -lib_cell $driver $inputs
  set figures [port_figures "$probe_side ports behind $driver"]
  write_figures $probe_dir/${probe_side}_$corner.txt $figures
  puts "model_load_probe: [dict size $figures] paths written to ${probe_side}_$corner.txt"
  exit 0
}

# Time ideal ports at the model's pin slews, then at the netlist's port slews
# The first pass is what the model's arcs stand for. The second takes the driver's slew at the
# port as a ramp, so that the rest of the difference lies in the wire behind the port.
set model [read_figures $probe_dir/model_$corner.txt]
set driven [read_figures $probe_dir/driven_$corner.txt]
foreach {pass source} [list model_slew $model port_slew $driven] {
  set ideal_$pass {}
  foreach clock $clocks {
    dict for {key values} $source {
      lassign $key name port_clock delay edge
      if {$port_clock ne $clock} continue
      set_input_transition -$edge -$delay [lindex $values 2] [dict get $port_by_name $name]
    }
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      foreach delay {max min} {
        foreach edge {rise fall} {
          set figures [path_figures $port $clock $delay $edge]
          if {[llength $figures]} {
            dict set ideal_$pass [list [get_full_name $port] $clock $delay $edge] $figures
          }
        }
      }
    }
    unset_input_delay -clock $clock $inputs
  }
  puts "model_load_probe: ideal ports at the $pass, [dict size [set ideal_$pass]] paths"
}

# Check that every side timed the same paths
foreach {name figures} [list driven $driven ideal $ideal_model_slew ideal $ideal_port_slew] {
  set missing {}
  set extra {}
  foreach key [dict keys $model] {
    if {![dict exists $figures $key]} {
      lappend missing $key
    }
  }
  foreach key [dict keys $figures] {
    if {![dict exists $model $key]} {
      lappend extra $key
    }
  }
  if {[llength $missing] || [llength $extra]} {
    error "model_load_probe: [llength $missing] model paths not in the $name timing ([lrange $missing 0 2]),\
      [llength $extra] $name paths not in the model ([lrange $extra 0 2])"
  }
}

# Split each difference into the driver's delay, the pin slew, the wire and the arc
# All four are in ps of slack, model less netlist, and add up to the difference. A positive
# hold difference is optimism of the model.
set rows {}
dict for {key model_values} $model {
  lassign $key name clock delay edge
  lassign $model_values model_slack model_driver model_slew
  lassign [dict get $driven $key] flat_slack flat_driver flat_slew next_pin next_arrival next_slew
  set ideal_slack [lindex [dict get $ideal_model_slew $key] 0]
  set port_slack [lindex [dict get $ideal_port_slew $key] 0]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set sign [expr {$delay eq "max" ? -1 : 1}]
  lappend rows [list $name $corner $clock $check $edge $model_slack $flat_slack \
    [expr {$model_slack - $flat_slack}] \
    [expr {$sign * ($model_driver - $flat_driver)}] \
    [expr {$ideal_slack - $port_slack}] \
    [expr {$port_slack - $flat_slack + $sign * $flat_driver}] \
    [expr {$model_slack - $ideal_slack - $sign * $model_driver}] \
    $model_driver $flat_driver $model_slew $flat_slew [expr {$next_arrival - $flat_driver}] $next_slew]
}

# Write the table, and the range of each port group and check
set table $probe_dir/ports_$corner.txt
set channel [open $table w]
set columns {port corner clock check edge model flat difference driver slew wire arc
  drv_model drv_flat slew_model slew_flat wire_flat slew_next}
puts $channel [format "%-14s %-6s %-8s %-5s %-4s[string repeat { %10s} 13]" {*}$columns]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $channel [format "%-14s %-6s %-8s %-5s %-4s[string repeat { %10.2f} 13]" {*}$row]
}
puts $channel ""
puts $channel "# model and flat: slack with $driver driving every data input, ps"
puts $channel "# difference = driver + slew + wire + arc, in ps of slack, model less flat timing"
puts $channel "# driver: the driver's own delay into the model's lumped pin against the extracted wire"
puts $channel "# slew: an ideal port at the model's pin slew against one at the driver's slew at the port"
puts $channel "# wire: an ideal port at the driver's slew against the driver itself, behind the port"
puts $channel "# arc: the model against an ideal port at the same slew"
foreach check {setup hold} {
  foreach group {core_* lk_* reg_* scan_*} {
    set selected [lsearch -all -inline -glob -index 0 [lsearch -all -inline -index 3 $rows $check] $group]
    if {![llength $selected]} continue
    set sorted [lsort -real -index 7 $selected]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set worst $low
    if {abs([lindex $high 7]) > abs([lindex $low 7])} {
      set worst $high
    }
    set line [format "model_load_probe: %s %-5s %-6s %3d paths, difference %+.2f (%s %s) to %+.2f (%s %s),\
      worst as driver %+.2f slew %+.2f wire %+.2f arc %+.2f" \
      $corner $check $group [llength $selected] [lindex $low 7] [lindex $low 0] [lindex $low 4] \
      [lindex $high 7] [lindex $high 0] [lindex $high 4] {*}[lrange $worst 8 11]]
    puts $channel "# $line"
    puts $line
  }
}
close $channel
puts "model_load_probe: [llength $rows] paths written to [file tail $table]"
exit 0
