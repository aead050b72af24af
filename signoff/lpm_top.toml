include = ["signoff/lpm_top.limits.toml", "signoff/lpm_top.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/lpm_top/synth/lpm_top.v"
def = "build/lpm_top/final/lpm_top.def"
gds = "build/lpm_top/final/lpm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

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

# hand-off views, committed under views/ and rebuilt by make handoff
[[rebuilt]]
committed = "views/lpm_top/lpm_top.lef"
built = "build/handoff/lpm_top/lpm_top.lef"

[[rebuilt]]
committed = "views/lpm_top/pins.csv"
built = "build/handoff/lpm_top/pins.csv"

[[rebuilt]]
committed = "views/lpm_top/lpm_top_*.lib"
built = "build/handoff/lpm_top/lpm_top_*.lib"
