# Netlist and four-state simulation with Poppy

POPPY ?= poppy
SIM_THREADS := 4
SIM_TIMEOUT := 600
BUILD ?= build
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MACROS := $(wildcard macros/*.sv)

# Latest scan-stitched netlist of a level, or the placed one's path when none exists yet
# $(1) level, $(2) revision's folder, the level's own when empty
SCAN_STAGES := final eco detail_route global_route cts place scan_stitch
latest_netlist = $(or $(firstword $(wildcard $(foreach stage,$(SCAN_STAGES),$(BUILD)/$(or $(2),$(1))/$(stage)/$(1).v))),$(BUILD)/$(or $(2),$(1))/place/$(1).v)

# Each revision of the top runs through the netlists of its partitions
SCAN_NETLISTS_lpm_class = $(call latest_netlist,lpm_class)
SCAN_NETLISTS_lpm_update = $(call latest_netlist,lpm_update)
scan_top_netlists = $(call latest_netlist,lpm_top,$(1)) $(call latest_netlist,lpm_class,$(call partition_folder,lpm_class,$(1))) \
  $(call latest_netlist,lpm_update,$(call partition_folder,lpm_update,$(1)))

# Clock of each chain
SCAN_CLOCKS_lpm_class := 0=core_clk 1=core_clk
SCAN_CLOCKS_lpm_update := 0=core_clk 1=reg_clk
SCAN_CLOCKS_lpm_top := $(foreach chain,0 1 2 3 4 5 6 7 8,$(chain)=core_clk) 9=reg_clk

# Trace the chains, then shift patterns through every chain at once
# $(1) top module, $(2) netlists, $(3) output folder, $(4) chain clocks, $(5) name in messages
define scan_sim_command
set -o pipefail; \
rm -rf $(3); mkdir -p $(3); start=$$(date +%s); \
echo "scan-sim: $(or $(5),$(1)) from $(2)"; \
for netlist in $(2); do test -f $$netlist || { echo "scan-sim: $$netlist is missing"; exit 1; }; done; \
python3 scripts/scan_chains.py --top $(1) $(addprefix --netlist ,$(2)) --cell-models $(CELL_MODELS) \
  $(addprefix --clock ,$(4)) --out $(3) 2>&1 | tee $(3)/trace.log \
  || { echo "scan-sim: $(or $(5),$(1)) FAIL, chains not traced"; exit 1; }; \
cd $(3) && timeout $(SIM_TIMEOUT) $(POPPY) sim -f files.f $(abspath tests/scan/scan_shift_tb.sv) -I . \
  --top scan_shift_tb -nospecify --seed 1 --threads $(SIM_THREADS) 2>&1 | tee sim.log | grep --line-buffered '^scan:'; \
status=$$?; seconds=$$(( $$(date +%s) - start )); \
{ echo "$(2)" | tr ' ' '\n'; grep '^scan: chain' trace.log; grep '^scan: chain .*\(PASS\|FAIL\)$$' sim.log; \
  echo "$$seconds s"; } > report.txt; \
if [ $$status -ne 0 ] || ! grep -q '^scan: all [0-9]* chains passed' sim.log; then \
  echo "scan-sim: $(or $(5),$(1)) FAIL after $$seconds s, see $(3)/sim.log"; exit 1; \
fi; \
echo "scan-sim: $(or $(5),$(1)) PASS in $$seconds s"
endef

# $(1) level
define scan_sim_level
.PHONY: scan-sim-$(1)
scan-sim-$(1):
	@$$(call scan_sim_command,$(1),$$(SCAN_NETLISTS_$(1)),$(BUILD)/$(1)/checks/scan_sim,$$(SCAN_CLOCKS_$(1)))
endef

$(foreach level,lpm_class lpm_update,$(eval $(call scan_sim_level,$(level))))

# $(1) revision's folder of the top
define scan_sim_top
.PHONY: scan-sim-$(1)
scan-sim-$(1):
	@$$(call scan_sim_command,lpm_top,$$(call scan_top_netlists,$(1)),$(BUILD)/$(1)/checks/scan_sim,$$(SCAN_CLOCKS_lpm_top),$(1))
endef

$(foreach folder,$(TOP_FOLDERS),$(eval $(call scan_sim_top,$(folder))))

.PHONY: scan-sim scan-sim-damaged
scan-sim: scan-sim-lpm_class scan-sim-lpm_update $(addprefix scan-sim-,$(TOP_FOLDERS))

# The check must fail on a cut chain and on a flop that never shifts
SCAN_DAMAGE_DIR := $(BUILD)/lpm_class/checks/scan_damaged
scan-sim-damaged:
	@mkdir -p $(SCAN_DAMAGE_DIR)
	@python3 tests/cases/scan_chain_damage.py $(SCAN_NETLISTS_lpm_class) $(SCAN_DAMAGE_DIR)/cut.v --damage cut
	@if ( $(call scan_sim_command,lpm_class,$(abspath $(SCAN_DAMAGE_DIR))/cut.v,$(SCAN_DAMAGE_DIR)/cut,$(SCAN_CLOCKS_lpm_class)) ); \
	then echo "scan-sim passed a cut chain"; exit 1; fi
	@grep -q 'FAIL the scan path ends on a constant' $(SCAN_DAMAGE_DIR)/cut/trace.log \
	  || { echo "scan-sim failed the cut chain for another reason"; exit 1; }
	@python3 tests/cases/scan_chain_damage.py $(SCAN_NETLISTS_lpm_class) $(SCAN_DAMAGE_DIR)/hold.v --damage hold
	@if ( $(call scan_sim_command,lpm_class,$(abspath $(SCAN_DAMAGE_DIR))/hold.v,$(SCAN_DAMAGE_DIR)/hold,$(SCAN_CLOCKS_lpm_class)) ); \
	then echo "scan-sim passed a flop held out of shift"; exit 1; fi
	@test "$$(grep -c '^scan: chain .*FAIL$$' $(SCAN_DAMAGE_DIR)/hold/sim.log)" -eq 1 \
	  || { echo "scan-sim did not fail exactly the damaged chain"; exit 1; }
	@echo "scan-sim failed both damaged netlists as expected"

# Four-state run of the RTL from an unknown start
# $(1) output folder, $(2) extra arguments, $(3) name in messages, $(4) sources, the released
# RTL and macro models when empty
define xprop_command
set -o pipefail; \
rm -rf $(1); mkdir -p $(1); start=$$(date +%s); \
printf '%s\n' $(abspath $(or $(4),$(SIM_RTL) $(SIM_MACROS))) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(1)/files.f; \
cd $(1) && timeout $(SIM_TIMEOUT) $(POPPY) sim -f files.f $(abspath tests/xprop/xprop_tb.sv) --top xprop_tb \
  -nospecify --seed 1 --threads $(SIM_THREADS) $(2) 2>&1 | tee sim.log | grep --line-buffered '^xprop:'; \
status=$$?; seconds=$$(( $$(date +%s) - start )); \
{ grep '^xprop:' sim.log; echo "$$seconds s"; } > report.txt; \
if [ $$status -ne 0 ] || ! grep -q '^xprop: PASS' sim.log; then \
  echo "xprop-sim: $(if $(3),$(3) )FAIL after $$seconds s, see $(1)/sim.log"; exit 1; \
fi; \
echo "xprop-sim: $(if $(3),$(3) )PASS in $$seconds s"
endef

# Both revisions share the RTL, so their runs read the same files. A folder that
# XPROP_SOURCES_FOLDER names, such as an ECO's, reads those sources instead.
# $(1) revision's folder of the top
define xprop_sim_top
.PHONY: xprop-sim-$(1)
xprop-sim-$(1):
	@$$(call xprop_command,$(BUILD)/$(1)/checks/xprop,$$(XPROP_ARGS_$(1)),$(1),$$(XPROP_SOURCES_$(1)))
endef

$(foreach folder,$(TOP_FOLDERS),$(eval $(call xprop_sim_top,$(folder))))

.PHONY: xprop-sim xprop-sim-unreset
xprop-sim: $(addprefix xprop-sim-,$(TOP_FOLDERS))

# The check must fail when the register reset is never asserted
xprop-sim-unreset:
	@if ( $(call xprop_command,$(BUILD)/lpm_top/checks/xprop_unreset,-f $(abspath tests/cases/xprop_no_reg_reset.f)) ); \
	then echo "xprop-sim passed without the register reset"; exit 1; fi
	@grep -q '^xprop: reg_pready unknown' $(BUILD)/lpm_top/checks/xprop_unreset/sim.log \
	  || { echo "xprop-sim failed without the register reset, but not on reg_pready"; exit 1; }
	@echo "xprop-sim failed without the register reset as expected"
