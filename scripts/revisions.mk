# Checks of the short revision against the base

REVISION_CHECKS := $(BUILD)/lpm_top_short/checks
SHORT_DIE_HEIGHT := 381.54
REVISION_LEFS := $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS_lpm_top),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(foreach part,$(PARTITIONS_lpm_top),$(BUILD)/$(part)/abstract/$(part).lef)

# $(1) base DEF, $(2) short DEF, $(3) report, $(4) more options, $(5) LEF views, those of the
# 1.0 partitions when empty
compare_revisions = python3 scripts/compare_revisions.py $(1) $(2) --die-height $(SHORT_DIE_HEIGHT) \
  $(foreach lef,$(or $(5),$(REVISION_LEFS)),--lef $(lef)) --report $(3) $(4)

.PHONY: revision-check-floorplan revision-check revision-check-damaged

# Floorplans of both revisions, cheap enough for every landing
revision-check-floorplan:
	@mkdir -p $(REVISION_CHECKS)
	@$(call compare_revisions,$(BUILD)/lpm_top/floorplan/lpm_top.def,$(BUILD)/lpm_top_short/floorplan/lpm_top.def,$(REVISION_CHECKS)/revisions_floorplan.txt)

# Routed revisions, straps included
revision-check:
	@mkdir -p $(REVISION_CHECKS)
	@$(call compare_revisions,$(BUILD)/lpm_top/final/lpm_top.def,$(BUILD)/lpm_top_short/final/lpm_top.def,$(REVISION_CHECKS)/revisions_final.txt,--require-straps)

# The check must fail on a short floorplan with one south pin and one north pin moved
# The report lists every offender, so the moved pins are looked for by name there, and a
# failure of the same item for another reason cannot stand in for them.
revision-check-damaged:
	@mkdir -p $(REVISION_CHECKS)/damaged
	@python3 tests/cases/revision_damage.py $(BUILD)/lpm_top_short/floorplan/lpm_top.def \
	  $(REVISION_CHECKS)/damaged/lpm_top.def --south-pin 'scan_in[0]' --north-pin 'reg_paddr[0]' --tracks 3
	@rm -f $(REVISION_CHECKS)/revisions_damaged.txt
	@if $(call compare_revisions,$(BUILD)/lpm_top/floorplan/lpm_top.def,$(REVISION_CHECKS)/damaged/lpm_top.def,$(REVISION_CHECKS)/revisions_damaged.txt); then \
	  echo "revision check passed a damaged DEF"; exit 1; fi
	@grep -q '^revision check: ERROR' $(REVISION_CHECKS)/revisions_damaged.txt \
	  && { echo "revision check could not read the damaged DEF"; exit 1; } || true
	@sed -n '/^FAIL side_pins/,/^[A-Zr]/p' $(REVISION_CHECKS)/revisions_damaged.txt | grep -q '^    scan_in\[0\] at ' \
	  || { echo "revision check missed the moved south pin"; exit 1; }
	@sed -n '/^FAIL north_pins/,/^[A-Zr]/p' $(REVISION_CHECKS)/revisions_damaged.txt | grep -q '^    reg_paddr\[0\] x ' \
	  || { echo "revision check missed the moved north pin"; exit 1; }
	@echo "revision check failed the damaged DEF for the moved south and north pins as expected"
