# Checks of the 1.1 GHz grade

# Idle power of each 2.0 top reads the grade's manifest
$(foreach folder,$(GRADE_TOP_FOLDERS),$(eval idle-power-$(folder): grade-source))

# Four-state run of each 2.0 top on the release copy that the grade lays out, with ID 0x4C504D03
GRADE_SIM_SOURCES = $(shell python3 -c 'import json; design = json.load(open("$(GRADE_BUILD)/design.json")); \
  print(" ".join([name for name in design["bench"]["files"] if name.endswith("_pkg.sv")] + design["files"]))' 2>/dev/null) \
  $(addprefix $(METAL_SRC)/,$(SIM_MACROS)) $(CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$(foreach folder,$(GRADE_TOP_FOLDERS),$(eval XPROP_SOURCES_$(folder) = $$(GRADE_SIM_SOURCES)))
$(foreach folder,$(GRADE_TOP_FOLDERS),$(eval xprop-sim-$(folder): grade-source))
$(foreach folder,$(GRADE_TOP_FOLDERS),$(eval XPROP_ARGS_$(folder) := +id=4c504d03))

# Floorplan and scan check of each placed 2.0 level
# $(1) folder, $(2) level, $(3) revision or empty for the base
define grade_floorplan_check
.PHONY: floorplan-check-$(1)
floorplan-check-$(1): $(BUILD)/$(1)/place/$(2).odb
	$$(call run_layout,$(2),$(BUILD)/$(1)/checks/floorplan_check,flow/check_floorplan.tcl,,,,,$(3),CHECK_DB=$(abspath $(BUILD)/$(1)/place/$(2).odb))
	@grep '^PASS\|^FAIL\|^     \|^Floorplan' $(BUILD)/$(1)/checks/floorplan_check/floorplan_check.log
endef

$(foreach level,$(LEVELS),$(eval $(call grade_floorplan_check,$(call grade_folder,$(level)),$(level))))
$(foreach revision,$(REVISIONS_lpm_top),$(eval $(call grade_floorplan_check,$(call grade_folder,lpm_top,$(revision)),lpm_top,$(revision))))

GRADE_FOLDERS := $(GRADE_PARTITION_FOLDERS) $(GRADE_TOP_FOLDERS)

.PHONY: floorplan-check-grade
floorplan-check-grade: $(addprefix floorplan-check-,$(GRADE_FOLDERS))

# Spare check of each 2.0 level, with the groups and distance limits of 1.2 and nothing used
# The outlines are those of 1.0 and 1.2, so the limits stay as they were.
GRADE_PARTITION_LEFS = $(foreach part,$(PARTITIONS_lpm_top),$(BUILD)/$(part)_$(GRADE)/abstract/$(part).lef)
GRADE_SPARE_LEFS = $(SPARE_CELL_LEFS) $(foreach macro,$(MACROS_lpm_class) $(MACROS_lpm_update) $(MACROS_lpm_top),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(GRADE_PARTITION_LEFS)
SPARE_LIMIT_lpm_class_$(GRADE) := $(SPARE_LIMIT_lpm_class_spare)
SPARE_LIMIT_lpm_update_$(GRADE) := $(SPARE_LIMIT_lpm_update_spare)
SPARE_LIMIT_lpm_top_$(GRADE) := $(SPARE_LIMIT_lpm_top_spare)
SPARE_LIMIT_lpm_top_short_$(GRADE) := $(SPARE_LIMIT_lpm_top_short_spare)

# $(1) folder, $(2) level
define grade_spare_check
.PHONY: spare-check-$(1)
spare-check-$(1): $(BUILD)/$(1)/final/$(2).def $(GRADE_PARTITION_LEFS)
	@mkdir -p $(BUILD)/$(1)/checks
	@echo "spare check: $(1)"
	@$(call spare_check_command,$(1),$$<,$(BUILD)/$(1)/checks/spare_check.txt,$(SPARE_GROUPS_$(2)),$(SPARE_LIMIT_$(1)),$(if $(filter lpm_update,$(2)),$(METAL_REVISION)),$(GRADE_SPARE_LEFS))
endef

$(foreach level,$(LEVELS),$(eval $(call grade_spare_check,$(call grade_folder,$(level)),$(level))))
$(foreach revision,$(REVISIONS_lpm_top),$(eval $(call grade_spare_check,$(call grade_folder,lpm_top,$(revision)),lpm_top)))

.PHONY: spare-check-grade
spare-check-grade: $(addprefix spare-check-,$(GRADE_FOLDERS))

# The two 2.0 tops compared, straps included
GRADE_REVISION_LEFS = $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS_lpm_top),$(PLATFORM_DIR)/lef/$(macro).lef) $(GRADE_PARTITION_LEFS)

.PHONY: revision-check-grade
revision-check-grade: $(BUILD)/lpm_top_$(GRADE)/final/lpm_top.def $(BUILD)/lpm_top_short_$(GRADE)/final/lpm_top.def $(GRADE_PARTITION_LEFS)
	@mkdir -p $(BUILD)/lpm_top_short_$(GRADE)/checks
	@$(call compare_revisions,$(word 1,$^),$(word 2,$^),$(BUILD)/lpm_top_short_$(GRADE)/checks/revisions_final.txt,--require-straps,$(GRADE_REVISION_LEFS))

# Checks of the grade beside those that every top gets, and all of them together
GRADE_CHECKS := floorplan-check-grade spare-check-grade revision-check-grade
GRADE_TOP_CHECKS := flat-timing ir-total idle-power scan-sim xprop-sim vt-share

.PHONY: grade-checks
grade-checks: $(foreach check,$(GRADE_TOP_CHECKS),$(addprefix $(check)-,$(GRADE_TOP_FOLDERS))) $(GRADE_CHECKS)
