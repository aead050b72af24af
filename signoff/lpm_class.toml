include = "signoff/lpm_class.limits.toml"
design = "designs/lpm_class.json"

[files]
synth = "build/lpm_class/synth/lpm_class.v"
def = "build/lpm_class/final/lpm_class.def"
gds = "build/lpm_class/final/lpm_class.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_class.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_class.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# macros of the rest of the design, for the top's testbench
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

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
