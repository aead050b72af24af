# Release 2.0: the 1.1 GHz grade of both revisions, laid out again from the 1.3 RTL

GRADE_BUILD := $(BUILD)/grade_$(GRADE)
GRADE_PERIOD_NS := 0.909
grade_folder = $(1)$(if $(2),_$(2))_$(GRADE)

# Manifests of the grade: the 1.3 copy with the core clock at the grade's period
GRADE_MANIFESTS := $(GRADE_BUILD)/design.json $(GRADE_BUILD)/designs/lpm_class.json $(GRADE_BUILD)/designs/lpm_update.json

$(GRADE_MANIFESTS) &: $(METAL_MANIFESTS) scripts/grade_manifest.py
	@mkdir -p $(GRADE_BUILD)/designs
	@python3 scripts/grade_manifest.py $(METAL_BUILD)/design.json --period core_clk=$(GRADE_PERIOD_NS) \
	  --sdc constraints/lpm_top_$(GRADE).func.sdc --out $(GRADE_BUILD)/design.json
	@for level in lpm_class lpm_update; do \
	  python3 scripts/grade_manifest.py $(METAL_BUILD)/designs/$$level.json --period core_clk=$(GRADE_PERIOD_NS) \
	    --sdc constraints/$${level}_$(GRADE).func.sdc \
	    --out $(GRADE_BUILD)/designs/$$level.json; \
	done

.PHONY: grade-source
grade-source: $(GRADE_MANIFESTS)

# Build root of the 2.0 tops: the 2.0 partitions and their sign-off runs under the
# partitions' names
$(shell mkdir -p $(GRADE_ROOT)/signoff && cd $(GRADE_ROOT) && \
  for level in lpm_class lpm_update; do \
    ln -sfn ../$${level}_$(GRADE) $$level && ln -sfn ../../signoff/$${level}_$(GRADE) signoff/$$level; \
  done && \
  ln -sfn ../lpm_top_$(GRADE) lpm_top && ln -sfn ../lpm_top_short_$(GRADE) lpm_top_short && \
  for folder in $(GRADE_TOP_FOLDERS); do ln -sfn ../$$folder $$folder; done)

# Inputs of each level
GRADE_NETLIST_lpm_class := $(BUILD)/lpm_class_$(GRADE)/synth/lpm_class.v
GRADE_NETLIST_lpm_update := $(BUILD)/lpm_update_$(GRADE)/synth/lpm_update.v
GRADE_NETLIST_lpm_top := $(BUILD)/lpm_top_$(GRADE)/synth/lpm_top.v
GRADE_SDC_lpm_class := constraints/lpm_class_$(GRADE).func.sdc
GRADE_SDC_lpm_update := constraints/lpm_update_$(GRADE).func.sdc
GRADE_SDC_lpm_top := constraints/lpm_top_$(GRADE).func.sdc

# Pins of 1.0, from the placement files of the 1.0 floorplans
GRADE_PINS_lpm_class := $(BUILD)/lpm_class/floorplan/pin_shapes.tcl
GRADE_PINS_lpm_update := $(BUILD)/lpm_update/floorplan/pin_shapes.tcl
GRADE_PINS_lpm_top := $(BUILD)/lpm_top/floorplan/pin_shapes.tcl

$(GRADE_PINS_lpm_class): $(BUILD)/lpm_class/floorplan/lpm_class.odb
	@test -f $@
$(GRADE_PINS_lpm_update): $(BUILD)/lpm_update/floorplan/lpm_update.odb
	@test -f $@

# Stages: those of 1.0 with the spare cells added between detailed placement and the tree
GRADE_STAGES := floorplan taps grid scan_swap global_place scan_stitch place spares \
  cts global_route detail_route eco final
grade_script = $(or $(stage_script_$(1)),flow/$(1).tcl)
grade_before_spares := place
grade_before_cts := spares
grade_before = $(if $(filter spares cts,$(1)),$(grade_before_$(1)),$(stage_before_$(1)))
grade_timed_stages := $(timed_stages) spares
stage_corners_spares := $(repair_corners)

grade_abstract_files = $(foreach part,$(PARTITIONS_$(1)),$(BUILD)/$(part)_$(GRADE)/abstract/$(part).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(part)_$(GRADE)/abstract/$(part)_$(corner).lib))

# A revision takes the base's scan order and spare targets
grade_revision_inputs_scan_stitch = $(BUILD)/$(call grade_folder,$(1))/scan_stitch/scan_order.tcl
grade_targets = $(BUILD)/$(call grade_folder,$(1))/spares/targets.tcl

$(BUILD)/lpm_top_$(GRADE)/scan_stitch/scan_order.tcl: $(BUILD)/lpm_top_$(GRADE)/scan_stitch/lpm_top.odb
	@test -f $@

# Environment of a grade stage: $(1) level, $(2) revision
grade_env = GRADE=$(GRADE) BUILD_ROOT=$(abspath $(GRADE_ROOT)) NETLIST=$(abspath $(GRADE_NETLIST_$(1))) \
  SDC_FILE=$(abspath $(GRADE_SDC_$(1))) GRADE_PIN_PLACEMENT=$(abspath $(GRADE_PINS_$(1))) \
  SPARE_TARGETS=$(abspath $(call grade_targets,$(1)))

# Target points of the spare groups, from the base's placed DEF
# The tree stage puts a buffer at each port. In the update partition the register port's
# buffers on the north edge then stood 21.3 um from the nearest group, over the 20.8 um
# that the plan allows, so its pins count as cells there. Counted in the class partition,
# whose pins all stand on one edge, they pulled the groups away from its logic (47.6 um
# against 39.9).
GRADE_SPARE_OPTIONS_lpm_update := --ports

# $(1) level
define grade_spare_targets
$(call grade_targets,$(1)): $(BUILD)/$(call grade_folder,$(1))/place/$(1).def scripts/spare_sites.py scripts/grade.mk
	@mkdir -p $$(@D)
	@python3 scripts/spare_sites.py $$< --groups $(SPARE_GROUPS_$(1)) $$(addprefix --lef ,$$(SPARE_CELL_LEFS)) $(GRADE_SPARE_OPTIONS_$(1)) --out $$@ \
	  > $$(@D)/targets.log || { cat $$(@D)/targets.log; exit 1; }
	@tail -1 $$(@D)/targets.log
endef

# Stage rules of one level and one stage
# $(1) level, $(2) stage, $(3) revision or empty for the base
define grade_stage
$(BUILD)/$(call grade_folder,$(1),$(3))/$(2)/inputs.sha256: FORCE flow/setup.tcl flow/common.tcl flow/$(1)/settings.tcl \
    flow/$(1)/$(GRADE).tcl $(if $(3),flow/$(1)/$(3).tcl $(call grade_revision_inputs_$(2),$(1))) $(call grade_script,$(2)) \
    $(if $(call grade_before,$(2)),$(BUILD)/$(call grade_folder,$(1),$(3))/$(call grade_before,$(2))/$(1).odb,$(GRADE_NETLIST_$(1)) flow/$(1)/floorplan.tcl $(GRADE_PINS_$(1))) \
    $(if $(filter $(2),$(grade_timed_stages)),$(GRADE_SDC_$(1))) \
    $(if $(filter spares,$(2)),$(call grade_targets,$(1))) \
    $(call grade_abstract_files,$(1))
	$$(call update_stamp,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(call grade_folder,$(1),$(3))/$(2)/$(1).odb $(BUILD)/$(call grade_folder,$(1),$(3))/$(2)/$(1).def $(BUILD)/$(call grade_folder,$(1),$(3))/$(2)/$(1).v &: $(BUILD)/$(call grade_folder,$(1),$(3))/$(2)/inputs.sha256
	$$(call run_layout,$(1),$(BUILD)/$(call grade_folder,$(1),$(3))/$(2),$(call grade_script,$(2)),$(if $(call grade_before,$(2)),$(BUILD)/$(call grade_folder,$(1),$(3))/$(call grade_before,$(2))/$(1).odb),,$(stage_corners_$(2)),$(stage_threads_$(2)),$(3),$(call grade_env,$(1),$(3)))

.PHONY: $(or $(stage_target_$(2)),$(2))-$(call grade_folder,$(1),$(3))
$(or $(stage_target_$(2)),$(2))-$(call grade_folder,$(1),$(3)): $(BUILD)/$(call grade_folder,$(1),$(3))/$(2)/$(1).odb
endef

$(foreach level,$(LEVELS),$(eval $(call grade_spare_targets,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(GRADE_STAGES),$(eval $(call grade_stage,$(level),$(stage)))))
$(foreach revision,$(REVISIONS_lpm_top),$(foreach stage,$(GRADE_STAGES),$(eval $(call grade_stage,lpm_top,$(stage),$(revision)))))

# Placed timing of each level, which fails on unconstrained endpoints and unmatched constraints
# $(1) level
define grade_place_timing
$(BUILD)/$(call grade_folder,$(1))/place_timing/inputs.sha256: FORCE flow/setup.tcl flow/common.tcl flow/$(1)/settings.tcl \
    flow/$(1)/$(GRADE).tcl flow/place_timing.tcl $(BUILD)/$(call grade_folder,$(1))/place/$(1).odb $(GRADE_SDC_$(1)) \
    $(call grade_abstract_files,$(1))
	$$(call update_stamp,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(call grade_folder,$(1))/place_timing/timing.rpt: $(BUILD)/$(call grade_folder,$(1))/place_timing/inputs.sha256
	$$(call run_layout,$(1),$(BUILD)/$(call grade_folder,$(1))/place_timing,flow/place_timing.tcl,$(BUILD)/$(call grade_folder,$(1))/place/$(1).odb,,,,,$(call grade_env,$(1)))

.PHONY: place-$(call grade_folder,$(1))
place-$(call grade_folder,$(1)): $(BUILD)/$(call grade_folder,$(1))/place_timing/timing.rpt
endef

$(foreach level,$(LEVELS),$(eval $(call grade_place_timing,$(level))))

# Partition views for the 2.0 tops, one timing corner per session
# $(1) partition
define grade_abstract
$(BUILD)/$(1)_$(GRADE)/abstract/inputs.sha256: FORCE flow/setup.tcl flow/common.tcl flow/$(1)/settings.tcl flow/$(1)/$(GRADE).tcl \
    flow/abstract.tcl $(BUILD)/$(1)_$(GRADE)/final/$(1).odb $(GRADE_SDC_$(1))
	$$(call update_stamp,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)_$(GRADE)/abstract/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)_$(GRADE)/abstract/$(1)_$(corner).lib) &: \
    $(BUILD)/$(1)_$(GRADE)/abstract/inputs.sha256
	$(foreach corner,$(VIEW_CORNERS),
	$$(call run_layout,$(1),$(BUILD)/$(1)_$(GRADE)/abstract,flow/abstract.tcl,$(BUILD)/$(1)_$(GRADE)/final/$(1).odb,$(corner),,,,$(call grade_env,$(1)))
	@mv $(BUILD)/$(1)_$(GRADE)/abstract/abstract.log $(BUILD)/$(1)_$(GRADE)/abstract/abstract_$(corner).log)

.PHONY: abstract-$(1)_$(GRADE)
abstract-$(1)_$(GRADE): $(BUILD)/$(1)_$(GRADE)/abstract/$(1).lef
endef

$(foreach part,$(PARTITIONS_lpm_top),$(eval $(call grade_abstract,$(part))))

# GDS of each 2.0 level, with the 2.0 partitions merged into the tops
# $(1) folder, $(2) level
define grade_gds
$(BUILD)/$(1)/final/$(2).gds: $(BUILD)/$(1)/final/$(2).def flow/merge_gds.py \
    $(foreach part,$(PARTITIONS_$(2)),$(BUILD)/$(part)_$(GRADE)/final/$(part).gds $(BUILD)/$(part)_$(GRADE)/abstract/$(part).lef)
	@echo "gds: $(1)"
	@cd $(BUILD)/$(1)/final && $(PYTHON_EXE) $(abspath flow/merge_gds.py) --def $(2).def --top $(2) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SPARE_CELL_LEFS) \
	    $(foreach macro,$(MACROS_$(2)),$(PLATFORM_DIR)/lef/$(macro).lef) \
	    $(foreach part,$(PARTITIONS_$(2)),$(abspath $(BUILD)/$(part)_$(GRADE)/abstract/$(part).lef)) \
	  --gds $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  $(if $(PARTITIONS_$(2)),--blocks $(foreach part,$(PARTITIONS_$(2)),$(abspath $(BUILD)/$(part)_$(GRADE)/final/$(part).gds))) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(2).gds > gds.log 2>&1 \
	  || { tail -5 gds.log; echo "gds: $(1) failed"; rm -f $(2).gds; exit 1; }

.PHONY: route-$(1)
route-$(1): $(BUILD)/$(1)/final/$(2).gds
endef

$(foreach level,$(LEVELS),$(eval $(call grade_gds,$(call grade_folder,$(level)),$(level))))
$(foreach revision,$(REVISIONS_lpm_top),$(eval $(call grade_gds,$(call grade_folder,lpm_top,$(revision)),lpm_top)))

# Every level of 2.0 to GDS, with the partition views and the manifests that sign-off reads
.PHONY: route-grade
route-grade: $(addprefix route-,$(GRADE_PARTITION_FOLDERS) $(GRADE_TOP_FOLDERS)) \
  $(foreach part,$(PARTITIONS_lpm_top),$(BUILD)/$(part)_$(GRADE)/abstract/$(part).lef) $(GRADE_MANIFESTS)

# Testbench of the grade through sign-off, at the grade's period
.PHONY: grade-bench early-grade
grade-bench: $(GRADE_MANIFESTS) metal-source
	signoff run signoff/lpm_top_$(GRADE).toml --only lock,design,bench --out $(BUILD)/signoff/grade_bench

# Constraints of every 2.0 level before routing
early-grade: $(addprefix early-,$(GRADE_PARTITION_FOLDERS)) early-lpm_top_$(GRADE)

$(foreach part,$(PARTITIONS_lpm_top),$(eval early-$(part)_$(GRADE): place-$(part)_$(GRADE) $(GRADE_MANIFESTS) ; \
  signoff run signoff/$(part)_$(GRADE).toml --early $(BUILD)/$(part)_$(GRADE)/place/$(part).def --out $(BUILD)/signoff/early_$(part)_$(GRADE)))

early-lpm_top_$(GRADE): $(GRADE_NETLIST_lpm_top) $(GRADE_MANIFESTS)
	signoff run signoff/lpm_top_$(GRADE).toml --early $(GRADE_NETLIST_lpm_top) --out $(BUILD)/signoff/early_lpm_top_$(GRADE)

# Pictures of the routed 2.0 levels
define grade_picture
.PHONY: picture-routed-$(1)
picture-routed-$(1): runs/$(1)_routed.png

runs/$(1)_routed.png: $(BUILD)/$(1)/final/$(2).def
	@echo "picture: $(1) routed"
	@LEVEL=$(2) REVISION=$(call folder_revision,$(1)) GRADE=$(GRADE) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(abspath $(GRADE_ROOT)) \
	  GRADE_PIN_PLACEMENT=$(abspath $(GRADE_PINS_$(2))) \
	  PICTURE_DEF=$(abspath $(BUILD)/$(1)/final/$(2).def) PICTURE=$(abspath $$@) \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_ROUTED_$(2)) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -exit -no_splash flow/picture.tcl > $(BUILD)/$(1)/final/picture.log 2>&1
endef

$(eval $(call grade_picture,lpm_top_$(GRADE),lpm_top))
