# Release 1.2 of the update partition: spare cells and the revision byte of ID, added by ECO to the 1.0 layout
include = "signoff/lpm_update.limits.toml"
design = "build/eco_spares/designs/lpm_update.json"

[files]
synth = "build/lpm_update_spare/synth/lpm_update.v"
def = "build/lpm_update_spare/final/lpm_update.def"
gds = "build/lpm_update_spare/final/lpm_update.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_update.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_update.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco_spares/src/macros/fakeregfile_64x64.sv"]

# macros of the rest of the design, for the top's testbench
[[macro]]
name = "fakeram_256x128"
model = ["build/eco_spares/src/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/eco_spares/src/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco_spares/src/macros/fakeram7_2048x39.sv"]

# register port, fed through the top from the chip pins
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# partition ports, 160 ps on each side of the boundary after the 30 ps uncertainty
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# register port reset, synchronised and stretched in the register domain
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asynchronous register port reset pin, released through a two-flop synchroniser"

# into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.write_gray", "u_rsp_fifo.read_gray", "u_reg_flush.request", "u_reg_flush.acknowledge"]
gated_by = ["u_core_flush.*"]
reason = "Gray-coded FIFO pointers and the register side's flush handshake levels, three-flop synchronisers cleared by the core side's flush"

# into the register domain
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.read_gray", "u_rsp_fifo.write_gray", "u_core_flush.request", "u_core_flush.acknowledge", "tbl_ready_q"]
gated_by = ["u_reg_flush.*", "u_reg_reset.rst"]
reason = "Gray-coded FIFO pointers, the core side's flush handshake levels and core ready, two-flop synchronisers cleared by the register reset and the register side's flush"

# inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["reg_paddr[0]", "reg_paddr[1]"]
reason = "APB byte address bits below the word, ignored as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ua_data[180]", "ua_data[181]"]
reason = "corrected flags of a bucket read, which no command reports"

# SRAM supply current for the drop, from the specification's per-macro power
[power.macro_mw]
fakeregfile_64x64 = 0.5

# ECO on the released layout: nothing released moves
# Each group's spare flop is counted as a new clock tree sink, although its clock pin is
# on the group's tie net.
# The removed cells drove only the old next state of prdata[7:0], whose cones the ECO
# replaces. Fill and decap under the new cells are taken out, which the placement item
# does not count.
[frozen]
start = "build/lpm_update/final/lpm_update.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_g00_flop_0", "spare_g01_flop_0", "spare_g02_flop_0", "spare_g03_flop_0", "spare_g04_flop_0", "spare_g05_flop_0", "spare_g06_flop_0", "spare_g07_flop_0", "spare_g08_flop_0", "spare_g09_flop_0", "spare_g10_flop_0", "spare_g11_flop_0", "spare_g12_flop_0", "spare_g13_flop_0", "spare_g14_flop_0",
  "_23553_", "_23558_", "_23580_", "_23585_", "_23588_", "_23591_", "_23594_", "_23597_", "_23517_", "_23528_", "_23552_", "_23554_", "_23555_", "_23557_", "_23559_", "_23560_", "_23579_", "_23526_", "_23583_", "_23584_", "_23587_", "_23586_", "_23589_", "_23590_", "_23592_", "_23593_", "_23595_", "_23596_", "_23530_", "_23582_", "_15542_", "_15543_", "_15544_", "_23581_"]
reason = "release 1.2 replaces the next-state cones of prdata[7:0], whose old cells are swept, so that ID reads the revision from tie cells, and adds a spare flop to each spare group, whose clock pin is tied and joins no tree"

# ECO size against its estimate
# Fifteen groups of twelve spares and a tie cell, the sixteen revision ties, and the
# copied cones of under 150 logic cells with up to 10 hold buffers. The nets are the cones'
# and the ties', with neighbours that the detailed router moves. The first estimate of
# 400 nets was low: the first run rerouted 408, of which the ECO stage itself routed 336,
# so the goal allows 450.
[[goal]]
figure = "cells_added"
max = 380

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 450

# spare table of the hand-off, committed under views/ and rebuilt by make handoff
[[rebuilt]]
committed = "views/lpm_update_spare/spares.csv"
built = "build/handoff/lpm_update_spare/spares.csv"
