# Early loads of the top's timing model inputs

# Lower the early load of each data input to what the constraints' driver sees
# A timer drives a model pin as one lumped capacitance, which gives the driver of a long port
# wire more delay than the extracted wire does and makes hold on those inputs optimistic. Hold
# timing takes the low end of a pin's capacitance range, so that end becomes the lumped load
# that gives the constraints' driver its delay into the extracted wire. Setup keeps the whole
# load.
if {![regexp {set_driving_cell\s[^\n]*-lib_cell\s+(\S+)} $text -> drive_cell]} {
  error "$::env(SDC_FILE) sets no driving cell"
}
set data_inputs [all_inputs -no_clocks]
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $data_inputs
}
set_input_delay 0 -clock [lindex [all_clocks] 0] $data_inputs
set_driving_cell -lib_cell $drive_cell $data_inputs

# Driver delay and early load at a data input, from the first point of its earliest path
proc port_drive {port edge} {
  with_output_to_variable report {
    report_checks -${edge}_from $port -path_delay min -unconstrained -format json
  }
  if {![regexp {"source_path": \[\s*\{[^\}]*?"arrival": ([-+.e0-9]+),\s*"capacitance": ([-+.e0-9]+)} \
          $report -> arrival load]} {
    return {}
  }
  list [expr {$arrival * 1e12}] [expr {$load * 1e15}]
}

# Replace the parasitics of port wires with one capacitance each
proc read_lumped_wires {file wires} {
  set channel [open $file w]
  puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$::level\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $channel "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*NAME_MAP"
  set ids {}
  dict for {port wire} $wires {
    foreach name [concat [list $port [lindex $wire 0]] [lmap pin [lindex $wire 1] {file dirname $pin}]] {
      if {![dict exists $ids $name]} {
        dict set ids $name *[expr {[dict size $ids] + 1}]
        puts $channel "[dict get $ids $name] $name"
      }
    }
  }
  dict for {port wire} $wires {
    lassign $wire net loads capacitance
    set port_id [dict get $ids $port]
    set load_ids [lmap pin $loads {format %s:%s [dict get $ids [file dirname $pin]] [file tail $pin]}]
    puts $channel "\n*D_NET [dict get $ids $net] $capacitance\n*CONN\n*P $port_id I"
    foreach load $load_ids {
      puts $channel "*I $load I"
    }
    puts $channel "*CAP\n1 $port_id $capacitance\n*RES"
    set index 0
    foreach load $load_ids {
      puts $channel "[incr index] $port_id $load 0.001"
    }
    puts $channel "*END"
  }
  close $channel
  read_spef $file
}

# Time the driver into each extracted port wire
set targets {}
set wires {}
foreach port $data_inputs {
  set name [get_full_name $port]
  set net [get_nets -of_objects $port]
  set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_full_name $pin}]
  foreach edge {rise fall} {
    set drive [port_drive $port $edge]
    if {[llength $drive] && [llength $loads]} {
      dict set targets [list $name $edge] $drive
      dict set wires $name [list [get_full_name $net] $loads 0.0]
    }
  }
}

# Halve the interval of each lumped load until the driver's delay matches, one edge at a time
set early_loads {}
set lumped_file $out_dir/lumped_wires.spef
foreach edge {rise fall} {
  set bounds {}
  dict for {key drive} $targets {
    if {[lindex $key 1] eq $edge} {
      dict set bounds [lindex $key 0] [list 0.0 [lindex $drive 1]]
    }
  }
  for {set step 0} {$step < 14} {incr step} {
    dict for {name bound} $bounds {
      dict set wires $name [lreplace [dict get $wires $name] 2 2 [expr {([lindex $bound 0] + [lindex $bound 1]) / 2}]]
    }
    read_lumped_wires $lumped_file [dict filter $wires script {name wire} {dict exists $bounds $name}]
    dict for {name bound} $bounds {
      lassign [port_drive [get_ports $name] $edge] delay load
      set trial [lindex [dict get $wires $name] 2]
      if {$delay < [lindex [dict get $targets [list $name $edge]] 0]} {
        dict set bounds $name [list $trial [lindex $bound 1]]
      } else {
        dict set bounds $name [list [lindex $bound 0] $trial]
      }
      dict set early_loads [list $name $edge] $load
    }
  }
  puts "models: early loads of [dict size $bounds] inputs found for $edge edges"
}
file delete $lumped_file

# Write the early loads into the model
set model_file $out_dir/${level}_$lib_corner.lib
set channel [open $model_file]
set model [read $channel]
close $channel
dict for {key load} $early_loads {
  lassign $key name edge
  set start [string first "pin(\"$name\")" $model]
  if {$start < 0} {
    error "the model of $level has no pin $name"
  }
  set range_start [string first "${edge}_capacitance_range (" $model $start]
  set range_end [string first ")" $model $range_start]
  set values [string range $model $range_start+[string length "${edge}_capacitance_range ("] $range_end-1]
  lassign [split $values ,] low high
  if {$load < $low} {
    set model [string replace $model $range_start $range_end \
      [format "%s_capacitance_range (%.6f, %s)" $edge $load [string trim $high]]]
  }
}
set channel [open $model_file w]
puts -nonewline $channel $model
close $channel
