# Release 2.0 of the update partition: the 1.1 GHz grade, laid out again from the 1.3 RTL
include = "signoff/lpm_update_1100mhz.limits.toml"
design = "build/grade_1100mhz/designs/lpm_update.json"

[files]
synth = "build/lpm_update_1100mhz/synth/lpm_update.v"
def = "build/lpm_update_1100mhz/final/lpm_update.def"
gds = "build/lpm_update_1100mhz/final/lpm_update.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_update_1100mhz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_update_1100mhz.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco_metal/src/macros/fakeregfile_64x64.sv"]

# macros of the rest of the design, for the top's testbench
[[macro]]
name = "fakeram_256x128"
model = ["build/eco_metal/src/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/eco_metal/src/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco_metal/src/macros/fakeram7_2048x39.sv"]

# register port, fed through the top from the chip pins
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

# Outline and pins of 1.3, so that the grade drops into the same places of the top
[frozen]
start = "build/lpm_update_metal/final/lpm_update.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 lays the partition out again at 0.909 ns inside the outline of 1.3 and with its pins, which the floorplan draws from the 1.0 placement file"

# spare table of the hand-off, committed under views/ and rebuilt by make handoff
[[rebuilt]]
committed = "views/lpm_update_1100mhz/spares.csv"
built = "build/handoff/lpm_update_1100mhz/spares.csv"

# root gates closed while idle, and response locations beside a stash entry
[[extra_bench]]
top = "lpm_gate_tb"
files = [
  "build/eco_metal/src/rtl/lpm_sram_256x128.sv",
  "build/eco_metal/src/rtl/lpm_class_way.sv",
  "build/eco_metal/src/rtl/lpm_stash.sv",
  "build/eco_metal/src/rtl/lpm_class.sv",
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
