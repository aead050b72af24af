# Release 1.2: spare cells in every level and the revision byte of ID, by ECO

SPARE_DIR := eco/revision_spares
SPARE_BUILD := $(BUILD)/eco_spares
SPARE_SRC := $(SPARE_BUILD)/src
SPARE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard $(SPARE_DIR)/*.patch))
SPARE_COPIED := $(shell find rtl tb model macros designs -type f | sort) design.json
SPARE_MANIFESTS := $(SPARE_BUILD)/design.json $(SPARE_BUILD)/designs/lpm_class.json $(SPARE_BUILD)/designs/lpm_update.json

.PHONY: spare-source spare-bench

# Copy the sources and apply the 1.1 patches, then the 1.2 patches
$(SPARE_BUILD)/source.sha256: FORCE $(SPARE_COPIED) $(SPARE_PATCHES) scripts/eco_manifest.py
	$(call update_stamp,$@,$(filter-out FORCE,$^))

$(SPARE_MANIFESTS) &: $(SPARE_BUILD)/source.sha256
	@echo "spares: patched copy in $(SPARE_SRC)"
	@rm -rf $(SPARE_SRC) $(SPARE_MANIFESTS)
	@mkdir -p $(SPARE_SRC) $(SPARE_BUILD)/designs
	@cp -r --parents $(SPARE_COPIED) $(SPARE_SRC)
	@for patch in $(SPARE_PATCHES); do \
	  echo "spares: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(SPARE_SRC) < $$patch || { echo "spares: $$patch does not apply"; exit 1; }; \
	done
	@if find $(SPARE_SRC) -name '*.rej' | grep -q .; then echo "spares: rejected hunks"; exit 1; fi
	@python3 scripts/eco_manifest.py $(SPARE_SRC) --out $(SPARE_BUILD)/design.json
	@for level in lpm_class lpm_update; do \
	  python3 scripts/eco_manifest.py $(SPARE_SRC) --manifest designs/$$level.json --out $(SPARE_BUILD)/designs/$$level.json; \
	done

spare-source: $(SPARE_MANIFESTS)

# testbench of the patched copy through sign-off
spare-bench: spare-source
	signoff run signoff/lpm_top_spare.toml --only lock,design,bench --out $(BUILD)/signoff/spare_bench

# Groups of spare cells by level, about 1% of each level's placed cells
SPARE_GROUPS_lpm_class := 12
SPARE_GROUPS_lpm_update := 15
SPARE_GROUPS_lpm_top := 8
SPARE_PARTITIONS := lpm_class lpm_update
SPARE_TOPS := $(SPARE_TOP_FOLDERS)
spare_released_lpm_top_spare := lpm_top_eco
spare_released_lpm_top_short_spare := lpm_top_short_eco
spare_revision_lpm_top_spare :=
spare_revision_lpm_top_short_spare := short
SPARE_CELL_LEFS := $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Build root of the 1.2 tops: the 1.2 partitions and their sign-off runs under the
# partitions' names, and the 1.2 tops under their own
$(shell mkdir -p $(SPARE_ROOT)/signoff && cd $(SPARE_ROOT) && \
  for folder in lpm_class lpm_update; do ln -sfn ../$${folder}_spare $$folder; ln -sfn ../../signoff/$${folder}_spare signoff/$$folder; done && \
  for folder in $(SPARE_TOP_FOLDERS); do ln -sfn ../$$folder $$folder; done)

# Netlist patch of the update partition: the read data registers' cones
SPARE_PATCH := $(SPARE_BUILD)/patch_update.tcl
SPARE_PATCH_INPUTS := $(BUILD)/lpm_update/synth/lpm_update.v $(BUILD)/lpm_update_spare/synth/lpm_update.v \
  $(SPARE_DIR)/registers.txt scripts/eco_cones.py $(SPARE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

$(SPARE_BUILD)/patch.sha256: FORCE $(SPARE_PATCH_INPUTS)
	$(call update_stamp,$@,$(filter-out FORCE,$^))

$(SPARE_PATCH): $(SPARE_BUILD)/patch.sha256
	@python3 scripts/eco_cones.py $(wordlist 1,2,$(SPARE_PATCH_INPUTS)) \
	  $(addprefix --lef ,$(SPARE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef) \
	  --registers $(SPARE_DIR)/registers.txt --prefix revision --named-ties --ports --out $@

# Target points of the spare groups, from the released DEF
# $(1) folder, $(2) released DEF, $(3) groups
define spare_targets
$(BUILD)/$(1)/eco_spares/targets.tcl: $(2) scripts/spare_sites.py
	@mkdir -p $$(@D)
	@python3 scripts/spare_sites.py $$< --groups $(3) $$(addprefix --lef ,$$(SPARE_CELL_LEFS)) --out $$@ \
	  > $$(@D)/targets.log || { cat $$(@D)/targets.log; exit 1; }
	@tail -1 $$(@D)/targets.log
endef

# ECO and final stages of one 1.2 folder
# $(1) folder, $(2) level, $(3) released odb, $(4) revision, $(5) more variables, $(6) more inputs
define spare_layout
$(BUILD)/$(1)/eco_spares/inputs.sha256: FORCE flow/setup.tcl flow/common.tcl flow/$(2)/settings.tcl \
    $(if $(4),flow/$(2)/$(4).tcl) flow/eco_spares.tcl $(3) $(BUILD)/$(1)/eco_spares/targets.tcl $(SDC_$(2)) $(6)
	$$(call update_stamp,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/eco_spares/$(2).odb $(BUILD)/$(1)/eco_spares/$(2).def &: $(BUILD)/$(1)/eco_spares/inputs.sha256
	$$(call run_layout,$(2),$(BUILD)/$(1)/eco_spares,flow/eco_spares.tcl,$(3),,$(repair_corners),$(SPARE_THREADS),$(4),SPARE_TARGETS=$(abspath $(BUILD)/$(1)/eco_spares/targets.tcl) $(5))

$(BUILD)/$(1)/final/inputs.sha256: FORCE flow/setup.tcl flow/common.tcl flow/$(2)/settings.tcl \
    $(if $(4),flow/$(2)/$(4).tcl) flow/final.tcl $(BUILD)/$(1)/eco_spares/$(2).odb $(SDC_$(2)) $(6)
	$$(call update_stamp,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/final/$(2).odb $(BUILD)/$(1)/final/$(2).def $(BUILD)/$(1)/final/$(2).v &: $(BUILD)/$(1)/final/inputs.sha256
	$$(call run_layout,$(2),$(BUILD)/$(1)/final,flow/final.tcl,$(BUILD)/$(1)/eco_spares/$(2).odb,,$(repair_corners),,$(4),$(5))

.PHONY: eco_spares-$(1) final-$(1)
eco_spares-$(1): $(BUILD)/$(1)/eco_spares/$(2).odb
final-$(1): $(BUILD)/$(1)/final/$(2).odb
endef

SPARE_THREADS := 4
SPARE_TOP_VARIABLES := BUILD_ROOT=$(abspath $(SPARE_ROOT))
SPARE_TOP_INPUTS = $(foreach part,$(SPARE_PARTITIONS),$(BUILD)/$(part)_spare/abstract/$(part).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(part)_spare/abstract/$(part)_$(corner).lib))

$(eval $(call spare_targets,lpm_class_spare,$(BUILD)/lpm_class/final/lpm_class.def,$(SPARE_GROUPS_lpm_class)))
$(eval $(call spare_targets,lpm_update_spare,$(BUILD)/lpm_update/final/lpm_update.def,$(SPARE_GROUPS_lpm_update)))
$(eval $(call spare_layout,lpm_class_spare,lpm_class,$(BUILD)/lpm_class/final/lpm_class.odb,,,))
$(eval $(call spare_layout,lpm_update_spare,lpm_update,$(BUILD)/lpm_update/final/lpm_update.odb,,ECO_PATCH=$(abspath $(SPARE_PATCH)),$(SPARE_PATCH)))
# Both revisions take the base's targets, so that a group of one name stands at the same
# place in each; the short revision's core and logic stand where the base's do.
$(foreach folder,$(SPARE_TOPS),$(eval $(call spare_targets,$(folder),$(BUILD)/lpm_top_eco/final/lpm_top.def,$(SPARE_GROUPS_lpm_top))))
$(foreach folder,$(SPARE_TOPS),$(eval $(call spare_layout,$(folder),lpm_top,$(BUILD)/$(spare_released_$(folder))/final/lpm_top.odb,$(spare_revision_$(folder)),$(SPARE_TOP_VARIABLES),$(SPARE_TOP_INPUTS))))

# Partition views of the 1.2 partitions, one timing corner per session
# $(1) partition
define spare_abstract
$(BUILD)/$(1)_spare/abstract/inputs.sha256: FORCE flow/setup.tcl flow/common.tcl flow/$(1)/settings.tcl flow/abstract.tcl \
    $(BUILD)/$(1)_spare/final/$(1).odb $(SDC_$(1))
	$$(call update_stamp,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)_spare/abstract/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)_spare/abstract/$(1)_$(corner).lib) &: \
    $(BUILD)/$(1)_spare/abstract/inputs.sha256
	$(foreach corner,$(VIEW_CORNERS),
	$$(call run_layout,$(1),$(BUILD)/$(1)_spare/abstract,flow/abstract.tcl,$(BUILD)/$(1)_spare/final/$(1).odb,$(corner))
	@mv $(BUILD)/$(1)_spare/abstract/abstract.log $(BUILD)/$(1)_spare/abstract/abstract_$(corner).log)

.PHONY: abstract-$(1)_spare
abstract-$(1)_spare: $(BUILD)/$(1)_spare/abstract/$(1).lef
endef

$(foreach part,$(SPARE_PARTITIONS),$(eval $(call spare_abstract,$(part))))

# GDS of each 1.2 level, with the 1.2 partitions merged into the tops
# $(1) folder, $(2) level
define spare_gds
$(BUILD)/$(1)/final/$(2).gds: $(BUILD)/$(1)/final/$(2).def flow/merge_gds.py \
    $(if $(filter lpm_top,$(2)),$(foreach part,$(SPARE_PARTITIONS),$(BUILD)/$(part)_spare/final/$(part).gds $(BUILD)/$(part)_spare/abstract/$(part).lef))
	@echo "gds: $(1)"
	@cd $(BUILD)/$(1)/final && $(PYTHON_EXE) $(abspath flow/merge_gds.py) --def $(2).def --top $(2) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SPARE_CELL_LEFS) \
	    $(foreach macro,$(MACROS_$(2)),$(PLATFORM_DIR)/lef/$(macro).lef) \
	    $(if $(filter lpm_top,$(2)),$(foreach part,$(SPARE_PARTITIONS),$(abspath $(BUILD)/$(part)_spare/abstract/$(part).lef))) \
	  --gds $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  $(if $(filter lpm_top,$(2)),--blocks $(foreach part,$(SPARE_PARTITIONS),$(abspath $(BUILD)/$(part)_spare/final/$(part).gds))) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(2).gds > gds.log 2>&1 \
	  || { tail -5 gds.log; echo "gds: $(1) failed"; rm -f $(2).gds; exit 1; }

.PHONY: route-$(1)
route-$(1): $(BUILD)/$(1)/final/$(2).gds
endef

$(foreach part,$(SPARE_PARTITIONS),$(eval $(call spare_gds,$(part)_spare,$(part))))
$(foreach folder,$(SPARE_TOPS),$(eval $(call spare_gds,$(folder),lpm_top)))

# Every level of 1.2 to GDS, with the synthesized netlists that its sign-off compares
.PHONY: route-spares
route-spares: $(addprefix route-,$(addsuffix _spare,$(SPARE_PARTITIONS)) $(SPARE_TOPS)) \
  $(foreach part,$(SPARE_PARTITIONS),$(BUILD)/$(part)_spare/abstract/$(part).lef) \
  $(foreach level,$(SYNTH_LEVELS),$(BUILD)/$(level)_spare/synth/$(level).v)

# Spare check of each 1.2 level: groups, ties, keep-outs, the farthest logic cell and, in the
# update partition, the revision tie pairs
# Each limit is the plan's sqrt(W * H / groups) of the level's die.
SPARE_LIMIT_lpm_class_spare := 47.6
SPARE_LIMIT_lpm_update_spare := 20.8
SPARE_LIMIT_lpm_top_spare := 185.5
SPARE_LIMIT_lpm_top_short_spare := 177.9
SPARE_REVISION := 0x02
SPARE_CHECK_LEFS := $(SPARE_CELL_LEFS) $(foreach macro,$(MACROS_lpm_class) $(MACROS_lpm_update) $(MACROS_lpm_top),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(foreach part,$(SPARE_PARTITIONS),$(BUILD)/$(part)_spare/abstract/$(part).lef)
spare_level = $(if $(filter lpm_top%,$(1)),lpm_top,$(patsubst %_spare,%,$(1)))

# $(1) folder, $(2) DEF, $(3) report, $(4) groups, $(5) limit, $(6) revision byte or empty,
# $(7) LEF views of cells, macros and partitions, those of 1.2 when empty
spare_check_command = python3 scripts/spare_check.py $(2) $(addprefix --lef ,$(or $(7),$(SPARE_CHECK_LEFS))) \
  --groups $(4) --limit $(5) $(if $(6),--revision $(6)) --report $(3)

define spare_check_target
.PHONY: spare-check-$(1)
spare-check-$(1): $(BUILD)/$(1)/final/$(call spare_level,$(1)).def
	@mkdir -p $(BUILD)/$(1)/checks
	@echo "spare check: $(1)"
	@$(call spare_check_command,$(1),$$<,$(BUILD)/$(1)/checks/spare_check.txt,$(SPARE_GROUPS_$(call spare_level,$(1))),$(SPARE_LIMIT_$(1)),$(if $(filter lpm_update_spare,$(1)),$(SPARE_REVISION)))
endef

SPARE_FOLDERS := $(SPARE_PARTITION_FOLDERS) $(SPARE_TOP_FOLDERS)
$(foreach folder,$(SPARE_FOLDERS),$(eval $(call spare_check_target,$(folder))))

.PHONY: spare-check spare-check-damaged
spare-check: $(addprefix spare-check-,$(SPARE_FOLDERS))

# The check must fail on an update partition with one group gone, one spare input floating
# and the revision tie of bit 1 swapped, and on one whose groups all stand in one corner
SPARE_DAMAGE_DIR := $(BUILD)/lpm_update_spare/checks/spare_damaged
spare-check-damaged: $(BUILD)/lpm_update_spare/final/lpm_update.def
	@mkdir -p $(SPARE_DAMAGE_DIR)
	@python3 tests/cases/spare_damage.py $< $(SPARE_DAMAGE_DIR)/faults.def --remove-group 7 \
	  --float spare_g03_nand2_0/A --swap-tie u_apb_port.u_revision.u_bit1_tie
	@if $(call spare_check_command,lpm_update_spare,$(SPARE_DAMAGE_DIR)/faults.def,$(SPARE_DAMAGE_DIR)/faults.txt,$(SPARE_GROUPS_lpm_update),$(SPARE_LIMIT_lpm_update_spare),$(SPARE_REVISION)) > /dev/null; then \
	  echo "spare check passed a damaged DEF"; exit 1; fi
	@for fault in "fault 14 spare groups, expected 15" "fault spare_g03_nand2_0/A: input floats" "fault revision bit 1: "; do \
	  grep -q "^$$fault" $(SPARE_DAMAGE_DIR)/faults.txt || { echo "spare check missed: $$fault"; exit 1; }; \
	done
	@python3 tests/cases/spare_damage.py $< $(SPARE_DAMAGE_DIR)/corner.def --move-groups 2.0
	@if $(call spare_check_command,lpm_update_spare,$(SPARE_DAMAGE_DIR)/corner.def,$(SPARE_DAMAGE_DIR)/corner.txt,$(SPARE_GROUPS_lpm_update),$(SPARE_LIMIT_lpm_update_spare),$(SPARE_REVISION)) > /dev/null; then \
	  echo "spare check passed groups in one corner"; exit 1; fi
	@grep -q "^fault .* from the nearest group, over the limit" $(SPARE_DAMAGE_DIR)/corner.txt \
	  || { echo "spare check missed the distance of groups in one corner"; exit 1; }
	@echo "spare check failed both damaged DEFs as expected"

# Four-state run of each 1.2 top on the 1.2 copy, with the tie cells' models
SPARE_SIM_SOURCES = $(SPARE_SRC)/tb/lpm_fault_pkg.sv \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SPARE_BUILD)/design.json"))["files"]))') \
  $(addprefix $(SPARE_SRC)/,$(SIM_MACROS)) $(CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$(foreach folder,$(SPARE_TOP_FOLDERS),$(eval XPROP_SOURCES_$(folder) = $$(SPARE_SIM_SOURCES)))
$(foreach folder,$(SPARE_TOP_FOLDERS),$(eval xprop-sim-$(folder): spare-source))
$(foreach folder,$(SPARE_TOP_FOLDERS),$(eval XPROP_ARGS_$(folder) := +id=4c504d02))

# Floorplan and scan check of each 1.2 top, and the two 1.2 tops compared
$(foreach folder,$(SPARE_TOP_FOLDERS),$(eval $(call layout_check_final,$(folder),$(call folder_revision,$(folder)))))

.PHONY: revision-check-spare
revision-check-spare: route-lpm_top_spare route-lpm_top_short_spare
	@mkdir -p $(BUILD)/lpm_top_short_spare/checks
	@$(call compare_revisions,$(BUILD)/lpm_top_spare/final/lpm_top.def,$(BUILD)/lpm_top_short_spare/final/lpm_top.def,$(BUILD)/lpm_top_short_spare/checks/revisions_final.txt,--require-straps)

# Hand-off of the 1.2 partitions: views that the 1.2 tops read, and each level's spare table
SPARE_HANDOFF_PARTITION_FILES = $(foreach part,$(SPARE_PARTITIONS),$(addprefix $(HANDOFF_DIR)/$(part)_spare/,$(part).lef \
  $(foreach corner,$(VIEW_CORNERS),$(part)_$(corner).lib) $(part).gds $(part).v spares.csv))

$(foreach part,$(SPARE_PARTITIONS),$(eval $(HANDOFF_DIR)/$(part)_spare/%: $(BUILD)/$(part)_spare/abstract/% ; @mkdir -p $$(@D) && cp $$< $$@))
$(foreach part,$(SPARE_PARTITIONS),$(eval $(HANDOFF_DIR)/$(part)_spare/$(part).gds: $(BUILD)/$(part)_spare/final/$(part).gds ; @mkdir -p $$(@D) && cp $$< $$@))
$(foreach part,$(SPARE_PARTITIONS),$(eval $(HANDOFF_DIR)/$(part)_spare/$(part).v: $(BUILD)/$(part)_spare/final/$(part).v ; @mkdir -p $$(@D) && cp $$< $$@))

$(HANDOFF_DIR)/%/spares.csv: scripts/spare_table.py
	@mkdir -p $(@D)
	@python3 scripts/spare_table.py $(BUILD)/$*/final/$(call spare_level,$*).def --out $@

$(foreach folder,$(SPARE_FOLDERS),$(eval $(HANDOFF_DIR)/$(folder)/spares.csv: $(BUILD)/$(folder)/final/$(call spare_level,$(folder)).def))

.PHONY: handoff-spares handoff-spares-views
handoff-spares: $(SPARE_HANDOFF_PARTITION_FILES) $(foreach folder,$(SPARE_TOP_FOLDERS),$(HANDOFF_DIR)/$(folder)/spares.csv)

# Copy the spare tables into views/ for a commit
handoff-spares-views: $(foreach folder,$(SPARE_FOLDERS),$(HANDOFF_DIR)/$(folder)/spares.csv)
	@for folder in $(SPARE_FOLDERS); do \
	  mkdir -p views/$$folder; \
	  if cmp -s $(HANDOFF_DIR)/$$folder/spares.csv views/$$folder/spares.csv; then echo "views: $$folder/spares.csv unchanged"; \
	  else cp $(HANDOFF_DIR)/$$folder/spares.csv views/$$folder/spares.csv; echo "views: $$folder/spares.csv updated"; fi; \
	done

# Picture of each 1.2 level with its spare groups and revision ties highlighted
SPARE_PICTURE_RESOLUTION_lpm_class := 0.22
SPARE_PICTURE_RESOLUTION_lpm_update := 0.2
SPARE_PICTURE_RESOLUTION_lpm_top := 0.6

define spare_picture
.PHONY: picture-$(1)
picture-$(1): runs/$(1)_cells.png
runs/$(1)_cells.png: $(BUILD)/$(1)/final/$(call spare_level,$(1)).def flow/spare_picture.tcl
	@echo "picture: $(1) spare cells"
	@LEVEL=$(call spare_level,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(abspath $(SPARE_ROOT)) \
	  PICTURE_DEF=$$(abspath $$<) PICTURE=$$(abspath $$@) PICTURE_RESOLUTION=$(SPARE_PICTURE_RESOLUTION_$(call spare_level,$(1))) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -no_splash flow/spare_picture.tcl \
	  > $(BUILD)/$(1)/final/spare_picture.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/final/spare_picture.log; exit 1; }
endef

$(foreach folder,$(SPARE_FOLDERS),$(eval $(call spare_picture,$(folder))))

# RTL of the patched copy alone, so that a change of the testbench patch does not start synthesis
$(SPARE_BUILD)/rtl.sha256: FORCE $(SPARE_MANIFESTS)
	$(call update_stamp,$@,$(sort $(wildcard $(SPARE_SRC)/rtl/*.sv)))
