# Release 2.0 of the class partition: the 1.1 GHz grade, laid out again from the 1.3 RTL
include = "signoff/lpm_class_1100mhz.limits.toml"
design = "build/grade_1100mhz/designs/lpm_class.json"

[files]
synth = "build/lpm_class_1100mhz/synth/lpm_class.v"
def = "build/lpm_class_1100mhz/final/lpm_class.def"
gds = "build/lpm_class_1100mhz/final/lpm_class.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_class_1100mhz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_class_1100mhz.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco_metal/src/macros/fakeram_256x128.sv"]

# macros of the rest of the design, for the top's testbench
[[macro]]
name = "fakeram7_256x256"
model = ["build/eco_metal/src/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco_metal/src/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco_metal/src/macros/fakeregfile_64x64.sv"]

# partition ports, 160 ps on each side of the boundary after the 27.3 ps uncertainty
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7217]
output_ns = [0.0, 0.7217]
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

# Outline and pins of 1.3, so that the grade drops into the same places of the top
[frozen]
start = "build/lpm_class_spare/final/lpm_class.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 lays the partition out again at 0.909 ns inside the outline of 1.3 and with its pins, which the floorplan draws from the 1.0 placement file"

# spare table of the hand-off, committed under views/ and rebuilt by make handoff
[[rebuilt]]
committed = "views/lpm_class_1100mhz/spares.csv"
built = "build/handoff/lpm_class_1100mhz/spares.csv"

# root gates closed while idle, and response locations beside a stash entry
[[extra_bench]]
top = "lpm_gate_tb"
files = [
  "build/eco_metal/src/rtl/lpm_fifo_ram.sv",
  "build/eco_metal/src/rtl/lpm_reset_sync.sv",
  "build/eco_metal/src/rtl/lpm_flush.sv",
  "build/eco_metal/src/rtl/lpm_revision.sv",
  "build/eco_metal/src/rtl/lpm_apb_port.sv",
  "build/eco_metal/src/rtl/lpm_cmd_fifo.sv",
  "build/eco_metal/src/rtl/lpm_rsp_fifo.sv",
  "build/eco_metal/src/rtl/lpm_node_table.sv",
  "build/eco_metal/src/rtl/lpm_sequencer.sv",
  "build/eco_metal/src/rtl/lpm_update.sv",
  "build/eco_metal/src/rtl/lpm_sram_256x256.sv",
  "build/eco_metal/src/rtl/lpm_sram_2048x39.sv",
  "build/eco_metal/src/rtl/lpm_reset_gen.sv",
  "build/eco_metal/src/rtl/lpm_slot_timer.sv",
  "build/eco_metal/src/rtl/lpm_init.sv",
  "build/eco_metal/src/rtl/lpm_default_table.sv",
  "build/eco_metal/src/rtl/lpm_merge.sv",
  "build/eco_metal/src/rtl/lpm_nexthop.sv",
  "build/eco_metal/src/rtl/lpm_top.sv",
  "build/eco_metal/src/tb/lpm_fault_pkg.sv",
  "tb/lpm_gate_tb.sv",
]
inc = ["build/eco_metal/src/model"]
timescale = "1ns/1ps"
plusargs = ["+test=idle_gates", "+test=stash_location"]
