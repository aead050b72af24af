# Release 2.0 of the short revision: the 1.1 GHz grade, laid out again from the 1.3 RTL at every level
include = ["signoff/lpm_top_1100mhz.limits.toml", "signoff/lpm_top_short_1100mhz.sources.toml"]
design = "build/grade_1100mhz/design.json"
patience = 3

[files]
synth = "build/lpm_top_1100mhz/synth/lpm_top.v"
def = "build/lpm_top_short_1100mhz/final/lpm_top.def"
gds = "build/lpm_top_short_1100mhz/final/lpm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_top_1100mhz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top_1100mhz.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/eco_metal/src/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco_metal/src/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco_metal/src/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco_metal/src/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[macro]]
name = "lpm_class"
lef = "build/lpm_class_1100mhz/abstract/lpm_class.lef"
gds = "build/lpm_class_1100mhz/final/lpm_class.gds"
report = "build/signoff/lpm_class_1100mhz/report.json"
lib = { slow = "build/lpm_class_1100mhz/abstract/lpm_class_ss.lib", typical = "build/lpm_class_1100mhz/abstract/lpm_class_tt.lib", fast = "build/lpm_class_1100mhz/abstract/lpm_class_ff.lib" }

[[macro]]
name = "lpm_update"
lef = "build/lpm_update_1100mhz/abstract/lpm_update.lef"
gds = "build/lpm_update_1100mhz/final/lpm_update.gds"
report = "build/signoff/lpm_update_1100mhz/report.json"
lib = { slow = "build/lpm_update_1100mhz/abstract/lpm_update_ss.lib", typical = "build/lpm_update_1100mhz/abstract/lpm_update_tt.lib", fast = "build/lpm_update_1100mhz/abstract/lpm_update_ff.lib" }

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

# Outline and pins of 1.3, so that the grade drops into the same floorplan
[frozen]
start = "build/lpm_top_short_metal/final/lpm_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 lays the top out again at 0.909 ns inside the outline of the 1.3 short revision and with its pins, which the floorplan draws from the 1.0 base placement file"

# The short revision's outline, as in 1.0
[[goal]]
figure = "die_height_um"
max = 381.54

[[goal]]
figure = "die_area_um2"
max = 253200

# hand-off views of release 2.0, committed under views/ and rebuilt by make handoff
[[rebuilt]]
committed = "views/lpm_top_short_1100mhz/lpm_top.lef"
built = "build/handoff/lpm_top_short_1100mhz/lpm_top.lef"

[[rebuilt]]
committed = "views/lpm_top_short_1100mhz/pins.csv"
built = "build/handoff/lpm_top_short_1100mhz/pins.csv"

[[rebuilt]]
committed = "views/lpm_top_short_1100mhz/lpm_top_*.lib"
built = "build/handoff/lpm_top_short_1100mhz/lpm_top_*.lib"

[[rebuilt]]
committed = "views/lpm_top_short_1100mhz/spares.csv"
built = "build/handoff/lpm_top_short_1100mhz/spares.csv"

# root gates closed while idle, and response locations beside a stash entry
[[extra_bench]]
top = "lpm_gate_tb"
files = [
  "build/eco_metal/src/tb/lpm_fault_pkg.sv",
  "tb/lpm_gate_tb.sv",
]
inc = ["build/eco_metal/src/model"]
timescale = "1ns/1ps"
plusargs = ["+test=idle_gates", "+test=stash_location"]
