# Picture of a metal-only change: the used spares and the nets that it rewired

set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
source [file join [file dirname [file normalize [info script]]] $level settings.tcl]

# Read the views and the final DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $VT_LIST {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $MACRO_MASTERS {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Stop with an error message, since the graphical session would wait after one
proc draw {} {
  set block [ord::get_db_block]

  # Collect the cells and nets of the connection table
  set cells {}
  set nets {}
  set channel [open $::env(METAL_CONNECTIONS)]
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    lassign $line pin net_name
    set inst_name [regsub {/[^/]+$} $pin ""]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "[$block getName] has no cell $inst_name"
    }
    dict set cells [$inst getName] 1
    if {$net_name ne "open"} {
      dict set nets $net_name 1
    }
  }
  close $channel

  # Highlight the rewired nets in one colour and the cells in another
  # The group tie nets stay unmarked, so that the new wiring shows.
  foreach net_name [dict keys $nets] {
    if {[$block findNet $net_name] eq "NULL"} {
      error "[$block getName] has no net $net_name"
    }
    gui::highlight_net $net_name 2
  }
  foreach inst_name [dict keys $cells] {
    gui::highlight_inst $inst_name 0
  }
  puts "metal_picture: [dict size $cells] cells and [dict size $nets] nets highlighted"

  # Name the two spare groups that the change uses
  foreach tie [lsort [lmap name [dict keys $cells] {regsub {^(spare_g\d+)_.*$} $name {\1}}]] {
    if {![string match spare_g* $tie]} continue
    set inst [$block findInst ${tie}_tie]
    set box [$inst getBBox]
    gui::add_label [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] - 3.0}] $tie
  }

  # Draw the partition with the other nets' wires hidden
  set options {}
  foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} {
    lappend options -display_option [list Layers/$layer false]
  }
  set die [$block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
  save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
}

if {[catch draw message]} {
  puts "metal_picture: $message"
  exit 1
}
exit
