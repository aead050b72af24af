# Layout picture of a saved stage

set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set build_root $::env(BUILD_ROOT)
source [file join [file dirname [file normalize [info script]]] $level settings.tcl]

# Read the views and the stage's DEF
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

# Draw cells, macros, pins and the upper straps
# Cells under a pixel high are not drawn, so a coarser picture shows placement density instead.
set resolution $::env(PICTURE_RESOLUTION)
set options {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}
if {$resolution > 0.25} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -resolution $resolution {*}$options $::env(PICTURE)
