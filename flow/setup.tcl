# Layout stage set-up

set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]
set stage_start [clock seconds]

set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set build_root $::env(BUILD_ROOT)
source $flow_dir/$level/settings.tcl
source $flow_dir/common.tcl

# Settings of a speed grade, read last
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source $flow_dir/$level/$::env(GRADE).tcl
}

# Read technology and cell layouts, for a stage that starts from the netlist
proc read_physical_views {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::VT_LIST {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::MACRO_MASTERS {
    read_lef $::platform_dir/lef/$master.lef
  }
  foreach block $::BLOCKS {
    read_lef $::build_root/$block/abstract/$block.lef
  }
}

# Timing views of one corner, the slow one unless named
# A stage that repairs at several corners lists them in LIB_CORNERS, the slow one first.
set lib_corner [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "ss"}]
set lib_corners $lib_corner
if {[info exists ::env(LIB_CORNERS)] && [llength $::env(LIB_CORNERS)]} {
  set lib_corners $::env(LIB_CORNERS)
  set lib_corner [lindex $lib_corners 0]
}
set lib_dir $platform_dir/lib/NLDM
if {[llength $lib_corners] > 1} {
  define_corners {*}$lib_corners
}
foreach corner $lib_corners {
  set corner_option [expr {[llength $lib_corners] > 1 ? [list -corner $corner] : {}}]
  set corner_tag [string toupper $corner]
  foreach vt $VT_LIST {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_[format $group $vt $corner_tag]
    }
  }
  # The macros have a typical view only, which serves every corner under its derate.
  foreach master $MACRO_MASTERS {
    read_liberty {*}$corner_option $lib_dir/$master.lib
  }
  foreach block $BLOCKS {
    read_liberty {*}$corner_option $build_root/$block/abstract/${block}_$corner.lib
  }
}

# Load the previous stage
proc load_stage {} {
  read_db $::env(STAGE_IN)
}

# Save the stage as database and DEF
proc save_stage {} {
  set out_dir $::env(STAGE_DIR)
  file mkdir $out_dir
  write_db $out_dir/$::level.odb
  write_def $out_dir/$::level.def
  write_verilog $out_dir/$::level.v
}

# Estimate wires as the slow corner sees them
proc set_wire_estimates {} {
  source $::platform_dir/setRC.tcl
  # Clock nets are estimated as M5 wires, whose resistance is under half the platform's default.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# Object query that records patterns which match nothing
proc record_unmatched {command args} {
  set found [plain_$command {*}$args]
  if {"-quiet" in $args || "-of_objects" in $args || "-filter" in $args} {
    return $found
  }
  set options [lrange $args 0 end-1]
  foreach pattern [lindex $args end] {
    if {![llength [plain_$command {*}$options -quiet $pattern]]} {
      lappend ::unmatched_constraints "$command $pattern"
    }
  }
  return $found
}

# Read the functional constraints, and count the patterns that match nothing
proc read_constraints {} {
  set ::unmatched_constraints {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::plain_$command
    interp alias {} ::$command {} record_unmatched $command
  }
  read_sdc $::SDC_FILE
  foreach command $queries {
    interp alias {} ::$command {}
    rename ::plain_$command ::$command
  }
  foreach miss $::unmatched_constraints {
    puts "Unmatched constraint: $miss"
  }
  return [llength $::unmatched_constraints]
}

set SDC_FILE $::env(SDC_FILE)
set_dont_use $DONT_USE_CELLS
