# Tap cell stage

source [file join [file dirname [info script]] setup.tcl]
load_stage

# Cut rows at the macros and tap what is left
# Row pieces narrower than the minimum beside a macro would get no tap, so they are dropped.
tapcell -distance $TAP_DISTANCE \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_ROWS_HALO \
  -halo_width_y $MACRO_ROWS_HALO \
  -row_min_width $TAP_ROW_MIN_WIDTH

save_stage
