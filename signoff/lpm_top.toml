include = "signoff/lpm_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/lpm_top/synth/lpm_top.v"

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

[[macro]]
name = "lpm_update"

# core reset pin, synchronised and stretched in the top
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, released through a three-flop synchroniser"
