# Checks of the netlists outside sign-off

VT_LEVELS := lpm_class lpm_update lpm_top
VT_STAGES := final eco detail_route global_route cts place scan_stitch synth
latest_level_netlist = $(or $(firstword $(wildcard $(foreach stage,$(VT_STAGES),$(BUILD)/$(1)/$(stage)/$(1).v))),$(BUILD)/$(1)/synth/$(1).v)

.PHONY: vt-share vt-share-over

# SLVT share of each level and of the whole block
vt-share:
	@python3 scripts/vt_share.py $(foreach level,$(VT_LEVELS),$(call latest_level_netlist,$(level))) \
	  --report $(BUILD)/lpm_top/checks/vt_share.txt

# The check must fail on a netlist over the limit
vt-share-over:
	@if python3 scripts/vt_share.py tests/cases/vt_share_over.v; then \
	  echo "vt-share passed a netlist over the limit"; exit 1; fi
	@echo "vt-share failed the netlist over the limit as expected"

.PHONY: ir-total ir-total-damaged

# Static IR drop of the top and the worst partition added, per rail
ir-total:
	@mkdir -p $(BUILD)/lpm_top/checks
	@python3 scripts/ir_total.py --top $(BUILD)/signoff/lpm_top/report.json \
	  --partition $(BUILD)/signoff/lpm_class/report.json --partition $(BUILD)/signoff/lpm_update/report.json \
	  --out $(BUILD)/lpm_top/checks/ir_total.txt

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
