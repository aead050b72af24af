# Picture of the cells that an ECO added

set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set build_root $::env(BUILD_ROOT)
source [file join [file dirname [file normalize [info script]]] $level settings.tcl]

# Read the views and the final DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $VT_LIST {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $MACRO_MASTERS {
  read_lef $platform_dir/lef/$master.lef
}
foreach block $BLOCKS {
  read_lef $build_root/$block/abstract/$block.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Find the added cells in the ECO's report
set added {}
set channel [open $::env(PICTURE_REPORT)]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] eq "added"} {
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} {
      error "added cell [lindex $line 1] is not in the DEF"
    }
    lappend added $inst
  }
}
close $channel
if {![llength $added]} {
  error "the report lists no added cell"
}

# Frame the added cells with a margin of 8 um
set margin [ord::microns_to_dbu 8]
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  ord::dbu_to_microns $value
}]
puts "eco_picture: [llength $added] added cells in [join $area { }] um"

# Highlight the added cells, with the wires hidden so that the cells show
# Highlighting needs the graphical mode, which runs offscreen here.
foreach inst $added {
  gui::highlight_inst [$inst getName] 0
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -resolution 0.06 {*}$options $::env(PICTURE)
exit
