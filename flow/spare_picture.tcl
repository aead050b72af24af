# Picture of a level with its spare groups and revision ties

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

# Highlight the spare groups in one colour and the revision ties in another
set spares 0
set ties 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_g* $name]} {
    gui::highlight_inst $name 0
    incr spares
  } elseif {[string match u_apb_port.u_revision.* $name]} {
    gui::highlight_inst $name 1
    incr ties
  }
}
if {!$spares} {
  error "the DEF holds no spare cell"
}
puts "spare_picture: $spares spare and tie cells, $ties revision ties"

# Label each group by its number just above its cells
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g\d+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    dict lappend groups $group [$box xMin] [$box xMax] [$box yMax]
  }
}
dict for {group edges} $groups {
  set xs {}
  set tops {}
  foreach {left right top} $edges {
    lappend xs $left $right
    lappend tops $top
  }
  set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
  set y [ord::dbu_to_microns [tcl::mathfunc::max {*}$tops]]
  gui::add_label $x $y $group "bottom center" white
}
puts "spare_picture: [dict size $groups] groups labelled"

# Draw the whole die with the wires hidden, so that the cells show
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
exit
