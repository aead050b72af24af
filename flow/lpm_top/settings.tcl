# Top level settings

# Views
set VT_LIST {R L SL}
set MACRO_MASTERS {fakeram7_256x256 fakeram7_2048x39}
set BLOCKS {lpm_class lpm_update}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* CKINVDC*}

# Outline
# The base outline follows from the partitions unless BASE_DIE_HEIGHT fixes it. A revision
# changes the outline in a settings file of its own, read last.
set BASE_DIE_HEIGHT {}
set DIE_HEIGHT {}
set DIE_ASPECT_RATIO 1.6
set KEEP_OUT_NORTH 0.08
set CORE_MARGIN 2.16

# Floorplan
set PARTITION_GAP 8.64
set EDGE_BAND 8.64
set NEXTHOP_CHANNEL 34.56
set MACRO_ROWS_HALO 2.16
set IO_PLACER_H M6
set IO_PLACER_V M5
set PIN_SIDES {lk_* west rs_* east reg_* north * south}
set PIN_SPREAD 40
set PIN_PLACEMENT {}

# Taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set TAP_ROW_MIN_WIDTH 14

# Power grid
set PDN_TOP_LAYER M7
set PDN_PIN_LAYERS M7
set PDN_M7_PITCH 10.8

# Routing layers
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4

# Placement
set PLACE_DENSITY 0.60

# Scan chains as {port bit, clock}
# Chains 0 to 7 continue into the class partitions, 8 and 9 into the update partition.
set SCAN_CHAINS {{0 core_clk} {1 core_clk} {2 core_clk} {3 core_clk} {4 core_clk}
                 {5 core_clk} {6 core_clk} {7 core_clk} {8 core_clk} {9 reg_clk}}
set SYNC_FIRST_STAGE {\.stage\[0\]}
set SCAN_ORDER {}
set SCAN_ENABLE_BUFFER BUFx4_ASAP7_75t_R
set SCAN_ENABLE_FANOUT 24

# Placed timing target at the slow corner, ps
set PLACED_WNS_TARGET -50

# Clock tree
# SLVT buffers keep the insertion delay inside the budget at the slow corner. The partitions
# enter the tree as sinks with the clock latency of their timing views.
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
set CTS_BUFFERS {BUFx12f_ASAP7_75t_SL}
set CTS_CLUSTER_SIZE 32
# The partition clock pins must stand within 30 ps of each other, and a limit of 30 ps on
# the whole tree let them spread to 34 ps.
set CTS_MAX_SKEW 20
set INPUT_FLOP_VT SL
set CLOCK_GATE_VT SL
set PORT_BUFFER BUFx2_ASAP7_75t_SL
set HELD_PORTS {scan_en}

# Repairs after the tree
# Hold padding at the ports takes SLVT buffers first, which cost the least setup slack at the
# slow corner for what they add at the fast one, and must leave the setup guard in hand.
set SETUP_MARGIN 10
set HOLD_MARGIN 5
set SETUP_GUARD 3
set HOLD_CELLS {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

# Global routing
# Outside the partitions the top holds about 1% of cells, and its channels hold pins but no
# cells, so the detailed router needs less than the usual reserve for pin access. At 0.25
# global routing left 120 tracks over in the channel between the update partition and
# u_class3, which the detailed router then routed without a violation.
set ROUTING_ADJUSTMENT 0.15

# Routed repair
set ECO_ROUNDS 3
set ECO_HOLD_MARGIN 5

# Fill
# The top's own cells stand on about 1% of its rows. Decap cells, widest first, fill the rest:
# they decouple the supplies, and one DECAPx10 takes the place of eleven plain fillers, which
# keeps the final database, the GDS and every sign-off step that reads them eleven times
# smaller in cells. Plain fillers close the gaps narrower than the smallest decap.
set FILL_CELLS {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                DECAPx1_ASAP7_75t_R
                FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Revision
if {[info exists ::env(REVISION)] && $::env(REVISION) ne ""} {
  source [file join [file dirname [file normalize [info script]]] $::env(REVISION).tcl]
}
