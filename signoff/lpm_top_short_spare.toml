# Release 1.2 of the short revision: spare cells and the revision byte of ID, added by ECO to the 1.1 layout
include = ["signoff/lpm_top.limits.toml", "signoff/lpm_top_short_spare.sources.toml"]
design = "build/eco_spares/design.json"
patience = 3

[files]
synth = "build/lpm_top_spare/synth/lpm_top.v"
def = "build/lpm_top_short_spare/final/lpm_top.def"
gds = "build/lpm_top_short_spare/final/lpm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/eco_spares/src/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco_spares/src/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco_spares/src/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco_spares/src/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[macro]]
name = "lpm_class"
lef = "build/lpm_class_spare/abstract/lpm_class.lef"
gds = "build/lpm_class_spare/final/lpm_class.gds"
report = "build/signoff/lpm_class_spare/report.json"
lib = { slow = "build/lpm_class_spare/abstract/lpm_class_ss.lib", typical = "build/lpm_class_spare/abstract/lpm_class_tt.lib", fast = "build/lpm_class_spare/abstract/lpm_class_ff.lib" }

[[macro]]
name = "lpm_update"
lef = "build/lpm_update_spare/abstract/lpm_update.lef"
gds = "build/lpm_update_spare/final/lpm_update.gds"
report = "build/signoff/lpm_update_spare/report.json"
lib = { slow = "build/lpm_update_spare/abstract/lpm_update_ss.lib", typical = "build/lpm_update_spare/abstract/lpm_update_tt.lib", fast = "build/lpm_update_spare/abstract/lpm_update_ff.lib" }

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
# Each group's spare flop is counted as a new clock tree sink, although its clock pin is
# on the group's tie net.
# Fill and decap under the new cells are taken out, which the placement item does not count.
[frozen]
start = "build/lpm_top_short_eco/final/lpm_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_g00_flop_0", "spare_g01_flop_0", "spare_g02_flop_0", "spare_g03_flop_0", "spare_g04_flop_0", "spare_g05_flop_0", "spare_g06_flop_0", "spare_g07_flop_0"]
reason = "release 1.2 adds eight spare groups on fill sites of the top and places the 1.2 partitions, whose outlines and pins are those of 1.0. Each group's spare flop counts as an added clock tree sink, though its clock pin is tied and joins no tree"

# ECO size against its estimate
# Eight groups of twelve spares and a tie cell. The nets are the eight tie nets, with
# neighbours that the detailed router moves allowed up to five times as many in all.
[[goal]]
figure = "cells_added"
max = 104

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# hand-off views of release 1.2, committed under views/ and rebuilt by make handoff
[[rebuilt]]
committed = "views/lpm_top_short_spare/lpm_top.lef"
built = "build/handoff/lpm_top_short_spare/lpm_top.lef"

[[rebuilt]]
committed = "views/lpm_top_short_spare/pins.csv"
built = "build/handoff/lpm_top_short_spare/pins.csv"

[[rebuilt]]
committed = "views/lpm_top_short_spare/lpm_top_*.lib"
built = "build/handoff/lpm_top_short_spare/lpm_top_*.lib"

[[rebuilt]]
committed = "views/lpm_top_short_spare/spares.csv"
built = "build/handoff/lpm_top_short_spare/spares.csv"
