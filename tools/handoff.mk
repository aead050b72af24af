# Hand-off views of the top for chip integration

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODELS_TARGET ?= handoff-models
HANDOFF_LEVELS := lpm_top $(PARTITIONS_lpm_top)
HANDOFF_CORNERS := $(VIEW_CORNERS)
HANDOFF_MODES := func shift

# Views of each revision, as file names in build/handoff/FOLDER/
# The Liberty models of the top (lpm_top_ss.lib and the others) come from handoff-models.
HANDOFF_GDS := lpm_top.gds
HANDOFF_LEF := lpm_top.lef
HANDOFF_NETLISTS := $(addsuffix .v,$(HANDOFF_LEVELS))
HANDOFF_SPEF := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef))
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),lpm_top.$(mode).sdc)
HANDOFF_PINS := pins.csv
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_PINS)

# Small text views, committed under views/FOLDER/
HANDOFF_COMMITTED := $(HANDOFF_LEF) $(HANDOFF_PINS)

# Blocks placed in the top, whose metal the abstract must block
HANDOFF_BLOCK_LEFS := $(foreach part,$(PARTITIONS_lpm_top),$(BUILD)/$(part)/abstract/$(part).lef) \
  $(foreach macro,$(MACROS_lpm_top),$(PLATFORM_DIR)/lef/$(macro).lef)

# Constraints and block abstracts of one folder: a speed grade's folder takes its own
# $(1) folder, $(2) mode
handoff_sdc = constraints/lpm_top$(if $(filter $(1),$(GRADE_TOP_FOLDERS)),_$(GRADE)).$(2).sdc
handoff_block_lefs = $(if $(filter $(1),$(GRADE_TOP_FOLDERS)),$(foreach part,$(PARTITIONS_lpm_top),$(BUILD)/$(part)_$(GRADE)/abstract/$(part).lef) \
  $(foreach macro,$(MACROS_lpm_top),$(PLATFORM_DIR)/lef/$(macro).lef),$(HANDOFF_BLOCK_LEFS))

# Parasitics that a stage writes beside its database
$(BUILD)/%.spef: $(BUILD)/%.odb
	@test -f $@

# Final folder of a level in one revision
# $(1) level, $(2) revision folder
handoff_final = $(BUILD)/$(if $(filter lpm_top,$(1)),$(2),$(call partition_folder,$(1),$(2)))/final

# Rules of one revision
# $(1) revision folder, $(2) revision or empty for the base
define handoff_folder
$(HANDOFF_DIR)/$(1)/$(HANDOFF_GDS): $(BUILD)/$(1)/final/lpm_top.gds
	@mkdir -p $$(@D)
	@cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(HANDOFF_LEF): $(BUILD)/$(1)/final/lpm_top.odb flow/handoff_lef.tcl flow/setup.tcl flow/common.tcl \
    flow/lpm_top/settings.tcl $(if $(2),flow/lpm_top/$(2).tcl)
	$$(call run_layout,lpm_top,$(BUILD)/$(1)/handoff_lef,flow/handoff_lef.tcl,$(BUILD)/$(1)/final/lpm_top.odb,,,,$(2),BUILD_ROOT=$(call folder_root,$(1)))
	@mkdir -p $$(@D)
	@cp $(BUILD)/$(1)/handoff_lef/lpm_top.lef $$@

$(foreach level,$(HANDOFF_LEVELS),
$(HANDOFF_DIR)/$(1)/$(level).v: $(call handoff_final,$(level),$(1))/$(level).v
	@mkdir -p $$(@D)
	@cp $$< $$@
)

# The kit has one extraction model, so every corner's file holds the same extraction.
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(level)_$(corner).spef: $(call handoff_final,$(level),$(1))/$(level).odb \
    $(call handoff_final,$(level),$(1))/$(level).spef
	@mkdir -p $$(@D)
	@{ echo "// $(level) at the $(call handoff_corner_name,$(corner)) corner: the kit has one RC model, so SS, TT and FF carry the same extraction of the final layout"; \
	  cat $(call handoff_final,$(level),$(1))/$(level).spef; } > $$@
))

# The budgets' reference registers are named, in place of the sign-off tools' helper.
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/lpm_top.$(mode).sdc: $(call handoff_sdc,$(1),$(mode)) $(BUILD)/$(1)/final/lpm_top.odb \
    $(BUILD)/$(1)/final/lpm_top.spef flow/handoff_sdc.tcl
	@mkdir -p $(BUILD)/$(1)/handoff_sdc_$(mode)
	$$(call run_layout,lpm_top,$(BUILD)/$(1)/handoff_sdc_$(mode),flow/handoff_sdc.tcl,$(BUILD)/$(1)/final/lpm_top.odb,,,,$(2),BUILD_ROOT=$(call folder_root,$(1)) HANDOFF_MODE=$(mode) HANDOFF_SPEF=$(abspath $(BUILD)/$(1)/final/lpm_top.spef) SDC_FILE=$(abspath $(call handoff_sdc,$(1),$(mode))))
	@mkdir -p $$(@D)
	@cp $(BUILD)/$(1)/handoff_sdc_$(mode)/lpm_top.$(mode).sdc $$@
)

$(HANDOFF_DIR)/$(1)/$(HANDOFF_PINS): $(BUILD)/$(1)/final/lpm_top.def scripts/pin_table.py scripts/check_lef_def.py
	@mkdir -p $$(@D)
	@python3 scripts/pin_table.py $$< --out $$@

# Abstract against the final DEF
.PHONY: handoff-lef-check-$(1)
handoff-lef-check-$(1): $(HANDOFF_DIR)/$(1)/$(HANDOFF_LEF) $(BUILD)/$(1)/final/lpm_top.def $(call handoff_block_lefs,$(1))
	@echo "lef check: $(1)"
	@python3 scripts/check_lef_def.py --lef $(HANDOFF_DIR)/$(1)/$(HANDOFF_LEF) --def $(BUILD)/$(1)/final/lpm_top.def \
	  $(addprefix --block ,$(call handoff_block_lefs,$(1))) > $(BUILD)/$(1)/handoff_lef/lef_check.log 2>&1; \
	  status=$$$$?; grep -v '^PASS pin \|^lef_check: reading' $(BUILD)/$(1)/handoff_lef/lef_check.log; \
	  echo "$$$$(grep -c '^PASS pin ' $(BUILD)/$(1)/handoff_lef/lef_check.log) pins PASS, every item in $(BUILD)/$(1)/handoff_lef/lef_check.log"; \
	  exit $$$$status
endef

handoff_corner_name = $(subst ff,FF,$(subst tt,TT,$(subst ss,SS,$(1))))

$(foreach folder,$(TOP_FOLDERS),$(eval $(call handoff_folder,$(folder),$(call folder_revision,$(folder)))))

HANDOFF_FILES := $(foreach folder,$(TOP_FOLDERS),$(addprefix $(HANDOFF_DIR)/$(folder)/,$(HANDOFF_VIEWS)))

.PHONY: handoff handoff-lef-check handoff-lef-check-damaged handoff-views

# Every view of both revisions, with the abstract checked
handoff: $(HANDOFF_MODELS_TARGET) $(HANDOFF_FILES) handoff-lef-check
	@echo "handoff: SPEF files of SS, TT and FF are one extraction each, since the kit has a single RC model"
	@for folder in $(TOP_FOLDERS); do \
	  echo "handoff: $(HANDOFF_DIR)/$$folder"; \
	  ls -l $(HANDOFF_DIR)/$$folder | awk 'NR > 1 {printf "  %-24s %12d bytes\n", $$9, $$5}'; \
	done

handoff-lef-check: $(addprefix handoff-lef-check-,$(TOP_FOLDERS))

# The check must fail on a copy of the base abstract with a pin moved and a smaller outline
HANDOFF_DAMAGED_PIN := lk_valid
handoff-lef-check-damaged: $(HANDOFF_DIR)/lpm_top/$(HANDOFF_LEF) $(BUILD)/lpm_top/final/lpm_top.def
	@python3 tests/cases/lef_damage.py $< --pin $(HANDOFF_DAMAGED_PIN) --out $(BUILD)/lpm_top/handoff_lef/damaged.lef
	@python3 scripts/check_lef_def.py --lef $(BUILD)/lpm_top/handoff_lef/damaged.lef --def $(BUILD)/lpm_top/final/lpm_top.def \
	  > $(BUILD)/lpm_top/handoff_lef/lef_check_damaged.log 2>&1; \
	  status=$$?; grep '^FAIL\|^lef_check: [0-9]' $(BUILD)/lpm_top/handoff_lef/lef_check_damaged.log; \
	  if [ $$status -ne 1 ]; then echo "lef check gave status $$status on the damaged abstract, not 1"; exit 1; fi; \
	  for item in "size" "pin $(HANDOFF_DAMAGED_PIN)"; do \
	    grep -q "^FAIL $$item:" $(BUILD)/lpm_top/handoff_lef/lef_check_damaged.log \
	      || { echo "lef check missed the damage: $$item"; exit 1; }; \
	  done; \
	  echo "lef check failed the damaged abstract as expected"

# Copy the small text views into views/ for a commit
handoff-views: $(foreach folder,$(TOP_FOLDERS),$(addprefix $(HANDOFF_DIR)/$(folder)/,$(HANDOFF_COMMITTED)))
	@for folder in $(TOP_FOLDERS); do \
	  mkdir -p views/$$folder; \
	  for file in $(HANDOFF_COMMITTED); do \
	    if cmp -s $(HANDOFF_DIR)/$$folder/$$file views/$$folder/$$file; then \
	      echo "views: $$folder/$$file unchanged"; \
	    else \
	      cp $(HANDOFF_DIR)/$$folder/$$file views/$$folder/$$file; echo "views: $$folder/$$file updated"; \
	    fi; \
	  done; \
	done
