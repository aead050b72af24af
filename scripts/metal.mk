# Release 1.3: the write-error flag of STATUS and revision 0x03, a metal-only change of
# the 1.2 update partition

METAL_DIR := eco/write_error
METAL_BUILD := $(BUILD)/eco_metal
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := $(SPARE_PATCHES) $(sort $(wildcard $(METAL_DIR)/*.patch))
METAL_MANIFESTS := $(METAL_BUILD)/design.json $(METAL_BUILD)/designs/lpm_class.json $(METAL_BUILD)/designs/lpm_update.json

.PHONY: metal-source metal-bench

# Copy the sources and apply the 1.1, 1.2 and 1.3 patches in that order
$(METAL_BUILD)/source.sha256: FORCE $(SPARE_COPIED) $(METAL_PATCHES) scripts/eco_manifest.py
	$(call update_stamp,$@,$(filter-out FORCE,$^))

$(METAL_MANIFESTS) &: $(METAL_BUILD)/source.sha256
	@echo "metal: patched copy in $(METAL_SRC)"
	@rm -rf $(METAL_SRC) $(METAL_MANIFESTS)
	@mkdir -p $(METAL_SRC) $(METAL_BUILD)/designs
	@cp -r --parents $(SPARE_COPIED) $(METAL_SRC)
	@for patch in $(METAL_PATCHES); do \
	  echo "metal: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || { echo "metal: $$patch does not apply"; exit 1; }; \
	done
	@if find $(METAL_SRC) -name '*.rej' | grep -q .; then echo "metal: rejected hunks"; exit 1; fi
	@python3 scripts/eco_manifest.py $(METAL_SRC) --out $(METAL_BUILD)/design.json
	@for level in lpm_class lpm_update; do \
	  python3 scripts/eco_manifest.py $(METAL_SRC) --manifest designs/$$level.json --out $(METAL_BUILD)/designs/$$level.json; \
	done

metal-source: $(METAL_MANIFESTS)

# testbench of the patched copy through sign-off
metal-bench: metal-source
	signoff run signoff/lpm_top_metal.toml --only lock,design,bench --out $(BUILD)/signoff/metal_bench

# RTL of the patched copy alone, so that a change of the testbench patch does not start synthesis
$(METAL_BUILD)/rtl.sha256: FORCE $(METAL_MANIFESTS)
	$(call update_stamp,$@,$(sort $(wildcard $(METAL_SRC)/rtl/*.sv)))

# Metal-only change of the update partition, on its 1.2 final database
METAL_FOLDER := lpm_update_metal
METAL_CONNECTIONS := $(METAL_DIR)/connections.txt
METAL_ENDPOINTS := spare_g13_flop_0/D u_apb_port.prdata[4]$$_SDFFE_PP0P_/D
METAL_TOP_LAYER := M4
METAL_START := $(BUILD)/lpm_update_spare/final/lpm_update

$(BUILD)/$(METAL_FOLDER)/final/inputs.sha256: FORCE flow/setup.tcl flow/common.tcl flow/lpm_update/settings.tcl \
    flow/eco_metal.tcl $(METAL_START).odb $(METAL_CONNECTIONS) $(SDC_lpm_update)
	$(call update_stamp,$@,$(filter-out FORCE,$^))

$(BUILD)/$(METAL_FOLDER)/final/lpm_update.odb $(BUILD)/$(METAL_FOLDER)/final/lpm_update.def $(BUILD)/$(METAL_FOLDER)/final/lpm_update.v &: \
    $(BUILD)/$(METAL_FOLDER)/final/inputs.sha256
	$(call run_layout,lpm_update,$(BUILD)/$(METAL_FOLDER)/final,flow/eco_metal.tcl,$(METAL_START).odb,,$(repair_corners),$(SPARE_THREADS),,METAL_CONNECTIONS=$(abspath $(METAL_CONNECTIONS)) METAL_ENDPOINTS='$(METAL_ENDPOINTS)' METAL_TOP_LAYER=$(METAL_TOP_LAYER) METAL_HOOKS=$(abspath $(METAL_HOOKS)))

.PHONY: final-$(METAL_FOLDER)
final-$(METAL_FOLDER): $(BUILD)/$(METAL_FOLDER)/final/lpm_update.odb

# Build root of the 1.3 tops: the 1.2 class partition and the 1.3 update partition, with
# their sign-off runs, under the partitions' names, and the 1.3 tops under their own
$(shell mkdir -p $(METAL_ROOT)/signoff && cd $(METAL_ROOT) && \
  ln -sfn ../lpm_class_spare lpm_class && ln -sfn ../../signoff/lpm_class_spare signoff/lpm_class && \
  ln -sfn ../lpm_update_metal lpm_update && ln -sfn ../../signoff/lpm_update_metal signoff/lpm_update && \
  for folder in $(METAL_TOP_FOLDERS); do ln -sfn ../$$folder $$folder; done)

# Views of the 1.3 update partition, one timing corner per session
define metal_abstract
$(BUILD)/$(METAL_FOLDER)/abstract/inputs.sha256: FORCE flow/setup.tcl flow/common.tcl flow/lpm_update/settings.tcl flow/abstract.tcl \
    $(BUILD)/$(METAL_FOLDER)/final/lpm_update.odb $(SDC_lpm_update)
	$$(call update_stamp,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(METAL_FOLDER)/abstract/lpm_update.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(METAL_FOLDER)/abstract/lpm_update_$(corner).lib) &: \
    $(BUILD)/$(METAL_FOLDER)/abstract/inputs.sha256
	$(foreach corner,$(VIEW_CORNERS),
	$$(call run_layout,lpm_update,$(BUILD)/$(METAL_FOLDER)/abstract,flow/abstract.tcl,$(BUILD)/$(METAL_FOLDER)/final/lpm_update.odb,$(corner))
	@mv $(BUILD)/$(METAL_FOLDER)/abstract/abstract.log $(BUILD)/$(METAL_FOLDER)/abstract/abstract_$(corner).log)
endef

$(eval $(call metal_abstract))
$(eval $(call spare_gds,$(METAL_FOLDER),lpm_update))

# Each 1.3 top is its revision's 1.2 top, whose database is taken as it is, with the 1.3
# update partition merged into its GDS
metal_released_lpm_top_metal := lpm_top_spare
metal_released_lpm_top_short_metal := lpm_top_short_spare
METAL_TOP_PARTS := $(BUILD)/lpm_class_spare/final/lpm_class.gds $(BUILD)/$(METAL_FOLDER)/final/lpm_update.gds \
  $(BUILD)/lpm_class_spare/abstract/lpm_class.lef $(BUILD)/$(METAL_FOLDER)/abstract/lpm_update.lef

define metal_top
$(addprefix $(BUILD)/$(1)/final/lpm_top.,odb def v spef): $(BUILD)/$(1)/final/lpm_top.%: $(BUILD)/$(metal_released_$(1))/final/lpm_top.%
	@mkdir -p $$(@D)
	@cp $$< $$@

$(BUILD)/$(1)/final/lpm_top.gds: $(BUILD)/$(1)/final/lpm_top.def flow/merge_gds.py $(METAL_TOP_PARTS)
	@echo "gds: $(1)"
	@cd $(BUILD)/$(1)/final && $(PYTHON_EXE) $(abspath flow/merge_gds.py) --def lpm_top.def --top lpm_top \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SPARE_CELL_LEFS) \
	    $(foreach macro,$(MACROS_lpm_top),$(PLATFORM_DIR)/lef/$(macro).lef) \
	    $(abspath $(BUILD)/lpm_class_spare/abstract/lpm_class.lef $(BUILD)/$(METAL_FOLDER)/abstract/lpm_update.lef) \
	  --gds $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --blocks $(abspath $(BUILD)/lpm_class_spare/final/lpm_class.gds $(BUILD)/$(METAL_FOLDER)/final/lpm_update.gds) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out lpm_top.gds > gds.log 2>&1 \
	  || { tail -5 gds.log; echo "gds: $(1) failed"; rm -f lpm_top.gds; exit 1; }

.PHONY: route-$(1)
route-$(1): $(BUILD)/$(1)/final/lpm_top.gds $(BUILD)/$(1)/final/lpm_top.odb $(BUILD)/$(1)/final/lpm_top.v $(BUILD)/$(1)/final/lpm_top.spef
endef

$(foreach folder,$(METAL_TOP_FOLDERS),$(eval $(call metal_top,$(folder))))

# Every level of 1.3 to GDS, with the synthesized netlists that its sign-off compares
.PHONY: route-metal
route-metal: route-$(METAL_FOLDER) $(BUILD)/$(METAL_FOLDER)/abstract/lpm_update.lef $(addprefix route-,$(METAL_TOP_FOLDERS)) \
  $(foreach level,$(METAL_SYNTH_LEVELS),$(BUILD)/$(level)_metal/synth/$(level).v)

# Cells, nets and layers of the change against the 1.2 layout, and against the plan's
# estimate of the layers that it leaves as they are
METAL_HELD_LAYERS := V4,M5,V5,M6,V6,M7,V7,M8,V8,M9
.PHONY: metal-diff
metal-diff: $(BUILD)/$(METAL_FOLDER)/final/lpm_update.def
	@mkdir -p $(BUILD)/$(METAL_FOLDER)/checks
	@python3 scripts/metal_diff.py $(METAL_START).def $< --hold $(METAL_HELD_LAYERS) \
	  --report $(BUILD)/$(METAL_FOLDER)/checks/metal_diff.txt

# Spare check of each 1.3 level, with the change's spares taken out of the counts
METAL_REVISION := 0x03
METAL_CHANGE := release 1.3
SPARE_LIMIT_lpm_update_metal := $(SPARE_LIMIT_lpm_update_spare)
SPARE_LIMIT_lpm_top_metal := $(SPARE_LIMIT_lpm_top_spare)
SPARE_LIMIT_lpm_top_short_metal := $(SPARE_LIMIT_lpm_top_short_spare)
METAL_FOLDERS := $(METAL_PARTITION_FOLDERS) $(METAL_TOP_FOLDERS)
metal_level = $(if $(filter lpm_top%,$(1)),lpm_top,lpm_update)

define metal_check_target
.PHONY: spare-check-$(1)
spare-check-$(1): $(BUILD)/$(1)/final/$(call metal_level,$(1)).def
	@mkdir -p $(BUILD)/$(1)/checks
	@echo "spare check: $(1)"
	@$(call spare_check_command,$(1),$$<,$(BUILD)/$(1)/checks/spare_check.txt,$(SPARE_GROUPS_$(call metal_level,$(1))),$(SPARE_LIMIT_$(1)),$(if $(filter $(METAL_FOLDER),$(1)),$(METAL_REVISION))) \
	  $(if $(filter $(METAL_FOLDER),$(1)),--used $(METAL_CONNECTIONS))
endef

$(foreach folder,$(METAL_FOLDERS),$(eval $(call metal_check_target,$(folder))))

# The check must fail on the 1.3 partition read as 1.2 (revision 0x02, no change table)
.PHONY: spare-check-metal spare-check-metal-damaged
spare-check-metal: $(addprefix spare-check-,$(METAL_FOLDERS))

spare-check-metal-damaged: $(BUILD)/$(METAL_FOLDER)/final/lpm_update.def
	@mkdir -p $(BUILD)/$(METAL_FOLDER)/checks
	@if $(call spare_check_command,$(METAL_FOLDER),$<,$(BUILD)/$(METAL_FOLDER)/checks/spare_check_as_1.2.txt,$(SPARE_GROUPS_lpm_update),$(SPARE_LIMIT_lpm_update_metal),0x02) > /dev/null; then \
	  echo "spare check passed the 1.3 partition read as 1.2"; exit 1; fi
	@for fault in "fault revision bit 0: TIEHIx1_ASAP7_75t_R drives it" "fault spare_g13_flop_0/CLK: input on clknet_leaf_5_reg_clk"; do \
	  grep -q "^$$fault" $(BUILD)/$(METAL_FOLDER)/checks/spare_check_as_1.2.txt || { echo "spare check missed: $$fault"; exit 1; }; \
	done
	@echo "spare check failed the 1.3 partition read as 1.2, as expected"

# Four-state run of each 1.3 top on the 1.3 copy
METAL_SIM_SOURCES = $(METAL_SRC)/tb/lpm_fault_pkg.sv \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_BUILD)/design.json"))["files"]))' 2>/dev/null) \
  $(addprefix $(METAL_SRC)/,$(SIM_MACROS)) $(CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$(foreach folder,$(METAL_TOP_FOLDERS),$(eval XPROP_SOURCES_$(folder) = $$(METAL_SIM_SOURCES)))
$(foreach folder,$(METAL_TOP_FOLDERS),$(eval xprop-sim-$(folder): metal-source))
$(foreach folder,$(METAL_TOP_FOLDERS),$(eval XPROP_ARGS_$(folder) := +id=4c504d03))

# Floorplan and scan check of each 1.3 top, and the two 1.3 tops compared
$(foreach folder,$(METAL_TOP_FOLDERS),$(eval $(call layout_check_final,$(folder),$(call folder_revision,$(folder)))))

.PHONY: revision-check-metal
revision-check-metal: route-lpm_top_metal route-lpm_top_short_metal
	@mkdir -p $(BUILD)/lpm_top_short_metal/checks
	@$(call compare_revisions,$(BUILD)/lpm_top_metal/final/lpm_top.def,$(BUILD)/lpm_top_short_metal/final/lpm_top.def,$(BUILD)/lpm_top_short_metal/checks/revisions_final.txt,--require-straps)

# Hand-off of the 1.3 update partition, and each 1.3 level's spare table with the used
# spares marked
METAL_HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/$(METAL_FOLDER)/,lpm_update.lef \
  $(foreach corner,$(VIEW_CORNERS),lpm_update_$(corner).lib) lpm_update.gds lpm_update.v spares.csv) \
  $(foreach folder,$(METAL_TOP_FOLDERS),$(HANDOFF_DIR)/$(folder)/spares.csv)

$(HANDOFF_DIR)/$(METAL_FOLDER)/%: $(BUILD)/$(METAL_FOLDER)/abstract/% ; @mkdir -p $(@D) && cp $< $@
$(HANDOFF_DIR)/$(METAL_FOLDER)/lpm_update.gds: $(BUILD)/$(METAL_FOLDER)/final/lpm_update.gds ; @mkdir -p $(@D) && cp $< $@
$(HANDOFF_DIR)/$(METAL_FOLDER)/lpm_update.v: $(BUILD)/$(METAL_FOLDER)/final/lpm_update.v ; @mkdir -p $(@D) && cp $< $@

$(foreach folder,$(METAL_FOLDERS),$(eval $(HANDOFF_DIR)/$(folder)/spares.csv: $(BUILD)/$(folder)/final/$(call metal_level,$(folder)).def scripts/spare_table.py $(METAL_CONNECTIONS) ; \
  @mkdir -p $$(@D) && python3 scripts/spare_table.py $$< --used $(METAL_CONNECTIONS) --change '$(METAL_CHANGE)' --out $$@))

.PHONY: handoff-metal handoff-metal-views
handoff-metal: $(METAL_HANDOFF_FILES)

# Copy the 1.3 spare tables into views/ for a commit
handoff-metal-views: $(foreach folder,$(METAL_FOLDERS),$(HANDOFF_DIR)/$(folder)/spares.csv)
	@for folder in $(METAL_FOLDERS); do \
	  mkdir -p views/$$folder; \
	  if cmp -s $(HANDOFF_DIR)/$$folder/spares.csv views/$$folder/spares.csv; then echo "views: $$folder/spares.csv unchanged"; \
	  else cp $(HANDOFF_DIR)/$$folder/spares.csv views/$$folder/spares.csv; echo "views: $$folder/spares.csv updated"; fi; \
	done

# Picture of the 1.3 update partition with the used spares and the rewired nets
.PHONY: picture-$(METAL_FOLDER)
picture-$(METAL_FOLDER): runs/$(METAL_FOLDER)_change.png
runs/$(METAL_FOLDER)_change.png: $(BUILD)/$(METAL_FOLDER)/final/lpm_update.def flow/metal_picture.tcl $(METAL_CONNECTIONS)
	@echo "picture: $(METAL_FOLDER) change"
	@LEVEL=lpm_update PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $<) PICTURE=$(abspath $@) \
	  METAL_CONNECTIONS=$(abspath $(METAL_CONNECTIONS)) PICTURE_RESOLUTION=0.08 \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -no_splash flow/metal_picture.tcl \
	  > $(BUILD)/$(METAL_FOLDER)/final/metal_picture.log 2>&1 \
	  || { tail -5 $(BUILD)/$(METAL_FOLDER)/final/metal_picture.log; exit 1; }
