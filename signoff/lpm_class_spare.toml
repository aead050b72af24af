# Release 1.2 of the class partition: spare cells, added by ECO to the 1.0 layout
include = "signoff/lpm_class.limits.toml"
design = "build/eco_spares/designs/lpm_class.json"

[files]
synth = "build/lpm_class_spare/synth/lpm_class.v"
def = "build/lpm_class_spare/final/lpm_class.def"
gds = "build/lpm_class_spare/final/lpm_class.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_class.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_class.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco_spares/src/macros/fakeram_256x128.sv"]

# macros of the rest of the design, for the top's testbench
[[macro]]
name = "fakeram7_256x256"
model = ["build/eco_spares/src/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco_spares/src/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco_spares/src/macros/fakeregfile_64x64.sv"]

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

# SRAM supply current for the drop, from the specification's per-macro power
[power.macro_mw]
fakeram_256x128 = 2.0

# ECO on the released layout: nothing released moves
# Each group's spare flop is counted as a new clock tree sink, although its clock pin is
# on the group's tie net.
# Fill and decap under the new cells are taken out, which the placement item does not count.
[frozen]
start = "build/lpm_class/final/lpm_class.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_g00_flop_0", "spare_g01_flop_0", "spare_g02_flop_0", "spare_g03_flop_0", "spare_g04_flop_0", "spare_g05_flop_0", "spare_g06_flop_0", "spare_g07_flop_0", "spare_g08_flop_0", "spare_g09_flop_0", "spare_g10_flop_0", "spare_g11_flop_0"]
reason = "release 1.2 adds twelve spare groups on fill sites and changes no released cell. Each group's spare flop counts as an added clock tree sink, though its clock pin is tied and joins no tree"

# ECO size against its estimate
# Twelve groups of twelve spares and a tie cell. The nets are the twelve tie nets, with
# neighbours that the detailed router moves allowed up to five times as many in all.
[[goal]]
figure = "cells_added"
max = 156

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
max = 60

# spare table of the hand-off, committed under views/ and rebuilt by make handoff
[[rebuilt]]
committed = "views/lpm_class_spare/spares.csv"
built = "build/handoff/lpm_class_spare/spares.csv"
