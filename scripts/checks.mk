# Checks of the netlists outside sign-off

VT_LEVELS := lpm_class lpm_update lpm_top
VT_STAGES := final eco detail_route global_route cts place scan_stitch synth

# Latest netlist of a level, the top's from a revision's folder
# A revision is built from the floorplan on, so its synthesized netlist is the base's.
# $(1) level, $(2) revision's folder of the top
level_folder = $(if $(filter lpm_top,$(1)),$(2),$(call partition_folder,$(1),$(2)))
latest_level_netlist = $(or $(firstword $(wildcard $(foreach stage,$(VT_STAGES),$(BUILD)/$(call level_folder,$(1),$(2))/$(stage)/$(1).v))),$(BUILD)/$(1)/synth/$(1).v)

# SLVT share of each level and of the whole block, for one revision of the top
# $(1) revision's folder
define vt_share_target
.PHONY: vt-share-$(1)
vt-share-$(1):
	@mkdir -p $(BUILD)/$(1)/checks
	@echo "vt-share: $(1)"
	@python3 scripts/vt_share.py $$(foreach level,$(VT_LEVELS),$$(call latest_level_netlist,$$(level),$(1))) \
	  --report $(BUILD)/$(1)/checks/vt_share.txt
endef

$(foreach folder,$(TOP_FOLDERS),$(eval $(call vt_share_target,$(folder))))

.PHONY: vt-share vt-share-over
vt-share: $(addprefix vt-share-,$(TOP_FOLDERS))

# The check must fail on a netlist over the limit
vt-share-over:
	@if python3 scripts/vt_share.py tests/cases/vt_share_over.v; then \
	  echo "vt-share passed a netlist over the limit"; exit 1; fi
	@echo "vt-share failed the netlist over the limit as expected"

# Static IR drop of the top and the worst partition added, per rail, for one revision
# $(1) revision's folder
define ir_total_target
.PHONY: ir-total-$(1)
ir-total-$(1):
	@mkdir -p $(BUILD)/$(1)/checks
	@python3 scripts/ir_total.py --top $(call signoff_run_folder,$(1))/report.json \
	  --partition $(BUILD)/signoff/$(call partition_folder,lpm_class,$(1))/report.json \
	  --partition $(BUILD)/signoff/$(call partition_folder,lpm_update,$(1))/report.json \
	  --out $(BUILD)/$(1)/checks/ir_total.txt
endef

$(foreach folder,$(TOP_FOLDERS),$(eval $(call ir_total_target,$(folder))))

.PHONY: ir-total ir-total-damaged
ir-total: $(addprefix ir-total-,$(TOP_FOLDERS))

# The check must fail when a partition's drop leaves no room for the top's
ir-total-damaged:
	@mkdir -p $(BUILD)/lpm_top/checks
	@if python3 scripts/ir_total.py --top $(BUILD)/signoff/lpm_top/report.json \
	  --partition tests/cases/ir_report_high.json > $(BUILD)/lpm_top/checks/ir_total_damaged.txt; then \
	  cat $(BUILD)/lpm_top/checks/ir_total_damaged.txt; echo "ir-total passed a drop over the limit"; exit 1; fi
	@cat $(BUILD)/lpm_top/checks/ir_total_damaged.txt
	@grep -q '^ir_total: FAIL VDD: ' $(BUILD)/lpm_top/checks/ir_total_damaged.txt \
	  || { echo "ir-total failed the damaged case for another reason"; exit 1; }
	@echo "ir-total failed the drop over the limit as expected"
