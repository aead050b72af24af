# Update partition settings

# Views
set VT_LIST {R L SL}
set MACRO_MASTERS {fakeregfile_64x64}
set BLOCKS {}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* CKINVDC*}

# Floorplan
set CORE_UTILIZATION 55
set CORE_ASPECT_RATIO 1.0
# Taps, repair buffers and the scan enable tree add about 8% to the netlist's cell area.
set CELL_AREA_GROWTH 1.08
set CORE_MARGIN 2.16
set MACRO_ROWS_HALO 2.16
set IO_PLACER_H M6
set IO_PLACER_V M5
set PIN_SIDES {reg_* north uq_* west cfg_* west ua_* east * south}

# A given outline {width height} in um and a pin placement file, both empty to size the
# outline from the netlist and place the pins
set DIE_SIZE {}
set PIN_PLACEMENT {}

# Taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set TAP_ROW_MIN_WIDTH 14

# Power grid
set PDN_TOP_LAYER M6
set PDN_PIN_LAYERS M6

# Routing layers
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set MIN_CLK_ROUTING_LAYER M4

# Placement
set PLACE_DENSITY 0.60

# Scan chains as {port bit, clock}
set SCAN_CHAINS {{0 core_clk} {1 reg_clk}}
set SYNC_FIRST_STAGE {\.stage\[0\]}
set SCAN_ENABLE_BUFFER BUFx4_ASAP7_75t_R
set SCAN_ENABLE_FANOUT 24

# Placed timing target at the slow corner, ps
set PLACED_WNS_TARGET -50

# The visited test of the 96-node table, from the candidate registers through the match
set TIMING_FOCUS {visited_test u_sequencer.u_node_table.test_bucket*/CLK}

# Clock tree
# SLVT buffers keep the insertion delay inside the budget at the slow corner, and the
# macros get leaf buffers of their own within the register tree.
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
set CTS_BUFFERS {BUFx12f_ASAP7_75t_SL}
set CTS_CLUSTER_SIZE 32
set CTS_MAX_SKEW 30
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
set ROUTING_ADJUSTMENT 0.25

# Routed repair
set ECO_ROUNDS 3
set ECO_HOLD_MARGIN 5

# Fill
set FILL_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
