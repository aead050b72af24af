# Short revision of the top

# Outline
# The north edge lies 8% of the base height further south, on a 10 nm grid: 414.72 um less
# 33.1776 um is 381.5424 um. The core, the partitions, the SRAMs and the grid stay where the
# base puts them, since the base already keeps that strip free.
set BASE_DIE_HEIGHT 414.72
set DIE_HEIGHT 381.54

# Pins and scan chains of the base
# The west, east and south pins take the base floorplan's shapes, and the north pins
# follow the update partition's pins as in the base. The chains keep the base order, so one
# set of test patterns serves both revisions.
if {[info exists ::build_root]} {
  set PIN_PLACEMENT [file join $::build_root lpm_top floorplan pin_shapes.tcl]
  set SCAN_ORDER [file join $::build_root lpm_top scan_stitch scan_order.tcl]
}
