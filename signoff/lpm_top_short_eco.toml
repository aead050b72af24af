# Release 1.1 of the short revision: default entry parity, added by ECO to the 1.0 layout
include = ["signoff/lpm_top.limits.toml", "signoff/lpm_top_short_eco.sources.toml"]
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/lpm_top_eco/synth/lpm_top.v"
def = "build/lpm_top_short_eco/final/lpm_top.def"
gds = "build/lpm_top_short_eco/final/lpm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/eco/src/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco/src/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[macro]]
name = "lpm_class"
lef = "build/lpm_class/abstract/lpm_class.lef"
gds = "build/lpm_class/final/lpm_class.gds"
lib = { slow = "build/lpm_class/abstract/lpm_class_ss.lib", typical = "build/lpm_class/abstract/lpm_class_tt.lib", fast = "build/lpm_class/abstract/lpm_class_ff.lib" }

[[macro]]
name = "lpm_update"
lef = "build/lpm_update/abstract/lpm_update.lef"
gds = "build/lpm_update/final/lpm_update.gds"
lib = { slow = "build/lpm_update/abstract/lpm_update_ss.lib", typical = "build/lpm_update/abstract/lpm_update_tt.lib", fast = "build/lpm_update/abstract/lpm_update_ff.lib" }

# core reset pin, synchronised and stretched in the top
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, released through a three-flop synchroniser"

# register port reset pin, synchronised inside the update partition
# The reset scheme wants the synchroniser's flip-flops at this level, and here they lie
# inside the partition, whose own run checks them as a reset crossing.
[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
to = ["u_update.reg_rst_n"]
modes = ["func"]
reason = "asynchronous register port reset pin, released through the update partition's two-flop synchroniser, which the partition's own run checks"

# SRAM supply current for the drop, from the specification's per-macro power
[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram7_2048x39 = 3.0

# ECO on the released layout: nothing released moves
# The seven cells removed drove only the old next state of the two changed registers, and the
# six flops added join the core_clk tree beside the released flops they sit by. Fill and
# decap under the new cells are taken out, which the placement item does not count.
[frozen]
start = "build/lpm_top_short/final/lpm_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_07916_", "_07917_", "load_slew4291", "load_slew4782", "rebuffer573", "rebuffer781", "rebuffer782",
  "u_default_table.carry_parity$_DFF_P_", "u_default_table.carry_error[3]$_DFF_P_",
  "u_default_table.carry_error[4]$_DFF_P_", "u_default_table.carry_error[5]$_DFF_P_",
  "u_default_table.carry_error[6]$_DFF_P_", "u_default_table.carry_error[7]$_DFF_P_"]
reason = "release 1.1 adds the default entry parity by a functional ECO: six new flops join the core_clk tree and a scan chain, and the old cone of the two changed registers is swept"

# outline of the short revision
[[goal]]
figure = "die_height_um"
max = 381.54

[[goal]]
figure = "die_area_um2"
max = 253200

# ECO size against its estimate
# The patch holds 81 logic cells and 6 flops, with up to 10 hold buffers allowed on top.
# The nets are the patch's 87 new ones, the released nets that gain or lose a pin (89 in
# the patch), and neighbours that the detailed router moves, allowed as half again.
[[goal]]
figure = "cells_added"
max = 97

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 260

# hand-off views of release 1.1, committed under views/ and rebuilt by make handoff
[[rebuilt]]
committed = "views/lpm_top_short_eco/lpm_top.lef"
built = "build/handoff/lpm_top_short_eco/lpm_top.lef"

[[rebuilt]]
committed = "views/lpm_top_short_eco/pins.csv"
built = "build/handoff/lpm_top_short_eco/pins.csv"

[[rebuilt]]
committed = "views/lpm_top_short_eco/lpm_top_*.lib"
built = "build/handoff/lpm_top_short_eco/lpm_top_*.lib"
