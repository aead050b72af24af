# Power grid stage

source [file join [file dirname [info script]] setup.tcl]
load_stage

# Join supply pins to the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the standard-cell area
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYERS
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$PDN_TOP_LAYER eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $PDN_M7_PITCH -offset 4.0
  # The stock V6 arrays stand 34 nm apart where the rule asks for 45.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# Join the SRAMs' M4 supply bars to the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $MACRO_MASTERS \
  -halo [lrepeat 4 $MACRO_ROWS_HALO]
add_pdn_connect -grid memories -layers {M4 M5}

# Join the partitions' M6 straps to the M7 straps of the top
if {[llength $BLOCKS]} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $BLOCKS
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

save_stage
