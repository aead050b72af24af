# Layout stages, floorplan to GDS

LAYOUT_EXE ?= laypnr
LAYOUT_THREADS := 4
PICTURE_EXE ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_ROOT := $(abspath $(BUILD))

LAYOUT_STAGES := floorplan taps grid scan_swap global_place scan_stitch place \
  cts global_route detail_route eco final
PYTHON_EXE ?= python3

# Stage scripts
stage_script_floorplan := flow/floorplan.tcl
stage_script_taps := flow/taps.tcl
stage_script_grid := flow/power_grid.tcl
stage_script_scan_swap := flow/scan_swap.tcl
stage_script_global_place := flow/global_place.tcl
stage_script_scan_stitch := flow/scan_stitch.tcl
stage_script_place := flow/place.tcl
stage_script_cts := flow/cts.tcl
stage_script_global_route := flow/global_route.tcl
stage_script_detail_route := flow/detail_route.tcl
stage_script_eco := flow/eco.tcl
stage_script_final := flow/final.tcl

# Stage order
stage_before_taps := floorplan
stage_before_grid := taps
stage_before_scan_swap := grid
stage_before_global_place := scan_swap
stage_before_scan_stitch := global_place
stage_before_place := scan_stitch
stage_before_cts := place
stage_before_global_route := cts
stage_before_detail_route := global_route
stage_before_eco := detail_route
stage_before_final := eco

# Stage targets that differ from the folder's name
stage_target_place := detail_place

# Stages that read the constraints
timed_stages := global_place scan_stitch place cts global_route detail_route eco final

# Stages that repair at the slow and fast corners in one session
repair_corners := ss ff
stage_corners_cts := $(repair_corners)
stage_corners_global_route := $(repair_corners)
stage_corners_detail_route := $(repair_corners)
stage_corners_eco := $(repair_corners)
stage_corners_final := $(repair_corners)

# Detailed routing is the longest step and gets more threads
stage_threads_detail_route := 8
stage_threads_eco := 8

# Inputs of each level
NETLIST_lpm_class ?= $(BUILD)/lpm_class/synth/lpm_class.v
NETLIST_lpm_update ?= $(BUILD)/lpm_update/synth/lpm_update.v
NETLIST_lpm_top ?= $(BUILD)/lpm_top/synth/lpm_top.v
SDC_lpm_class ?= constraints/lpm_class.func.sdc
SDC_lpm_update ?= constraints/lpm_update.func.sdc
SDC_lpm_top ?= constraints/lpm_top.func.sdc
PARTITIONS_lpm_top := lpm_class lpm_update
VIEW_CORNERS := ss tt ff
abstract_files = $(foreach part,$(PARTITIONS_$(1)),$(BUILD)/$(part)/abstract/$(part).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(part)/abstract/$(part)_$(corner).lib))

# Run one layout script in a folder, with the level's environment
# $(1) level, $(2) stage folder, $(3) script, $(4) input database, $(5) timing corner,
# $(6) corners of a repair session, $(7) threads, $(8) revision, $(9) more environment
define run_layout
	@mkdir -p $(2)
	@echo "layout: $(1) $(notdir $(2))"
	@start=$$(date +%s); \
	cd $(2) && LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(BUILD_ROOT) \
	  NETLIST=$(abspath $(NETLIST_$(1))) SDC_FILE=$(abspath $(SDC_$(1))) \
	  STAGE_IN=$(if $(4),$(abspath $(4))) STAGE_DIR=$(abspath $(2)) LIB_CORNER=$(or $(5),ss) \
	  LIB_CORNERS="$(6)" LAYOUT_THREADS=$(or $(7),$(LAYOUT_THREADS)) REVISION=$(8) $(9) \
	  $(LAYOUT_EXE) -exit -no_splash -threads $(or $(7),$(LAYOUT_THREADS)) $(abspath $(3)) > $(notdir $(2)).log 2>&1; \
	status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > $(abspath $(2))/runtime.txt; \
	if [ $$status -ne 0 ]; then \
	  tail -20 $(abspath $(2))/$(notdir $(2)).log; rm -f $(abspath $(2))/inputs.sha256; \
	  echo "layout: $(1) $(notdir $(2)) failed"; exit 1; \
	fi
endef

# Rewrite a stamp only when the hash of its inputs changes
# A stage depends on its stamp, not on its inputs, so it reruns when their content changes
# and not when only their dates do.
# $(1) stamp, $(2) inputs
define update_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sed 's|  .*/|  |' > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# Revisions of a level beside its base, each built in a folder of its own
# A revision reads its level's netlist, constraints and settings, then its own settings file,
# and takes the base's pin placement and scan order.
REVISIONS_lpm_top := short
revision_folder = $(if $(2),$(1)_$(2),$(1))
revision_inputs_floorplan = $(BUILD)/$(1)/floorplan/pin_shapes.tcl
revision_inputs_scan_stitch = $(BUILD)/$(1)/scan_stitch/scan_order.tcl
TOP_FOLDERS := lpm_top $(foreach revision,$(REVISIONS_lpm_top),lpm_top_$(revision)) $(ECO_FOLDERS) $(SPARE_TOP_FOLDERS) $(METAL_TOP_FOLDERS) \
  $(GRADE_TOP_FOLDERS)

# Revision of a top folder, empty for the base: an ECO or grade folder takes its revision's
folder_revision = $(patsubst lpm_top_%,%,$(filter-out lpm_top,$(patsubst %_$(GRADE),%,$(patsubst %_metal,%,$(patsubst %_spare,%,$(patsubst %_eco,%,$(1)))))))

# Side files of the base's stages
$(BUILD)/lpm_top/floorplan/pin_shapes.tcl: $(BUILD)/lpm_top/floorplan/lpm_top.odb
	@test -f $@
$(BUILD)/lpm_top/scan_stitch/scan_order.tcl: $(BUILD)/lpm_top/scan_stitch/lpm_top.odb
	@test -f $@

# Stage rules of one level and one stage
# $(1) level, $(2) stage, $(3) revision or empty for the base
define layout_stage
$(BUILD)/$(call revision_folder,$(1),$(3))/$(2)/inputs.sha256: FORCE flow/setup.tcl flow/common.tcl flow/$(1)/settings.tcl \
    $(if $(3),flow/$(1)/$(3).tcl $(call revision_inputs_$(2),$(1))) $(stage_script_$(2)) \
    $(if $(stage_before_$(2)),$(BUILD)/$(call revision_folder,$(1),$(3))/$(stage_before_$(2))/$(1).odb,$(NETLIST_$(1)) flow/$(1)/floorplan.tcl) \
    $(if $(filter $(2),$(timed_stages)),$(SDC_$(1))) \
    $(call abstract_files,$(1))
	$$(call update_stamp,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(call revision_folder,$(1),$(3))/$(2)/$(1).odb $(BUILD)/$(call revision_folder,$(1),$(3))/$(2)/$(1).def $(BUILD)/$(call revision_folder,$(1),$(3))/$(2)/$(1).v &: $(BUILD)/$(call revision_folder,$(1),$(3))/$(2)/inputs.sha256
	$$(call run_layout,$(1),$(BUILD)/$(call revision_folder,$(1),$(3))/$(2),$(stage_script_$(2)),$(if $(stage_before_$(2)),$(BUILD)/$(call revision_folder,$(1),$(3))/$(stage_before_$(2))/$(1).odb),,$(stage_corners_$(2)),$(stage_threads_$(2)),$(3))

.PHONY: $(or $(stage_target_$(2)),$(2))-$(call revision_folder,$(1),$(3))
$(or $(stage_target_$(2)),$(2))-$(call revision_folder,$(1),$(3)): $(BUILD)/$(call revision_folder,$(1),$(3))/$(2)/$(1).odb
endef

# Placed timing, which fails on unconstrained endpoints and unmatched constraints
# $(1) level
define layout_timing
$(BUILD)/$(1)/place_timing/inputs.sha256: FORCE flow/setup.tcl flow/common.tcl flow/$(1)/settings.tcl flow/place_timing.tcl \
    $(BUILD)/$(1)/place/$(1).odb $(SDC_$(1)) $(call abstract_files,$(1))
	$$(call update_stamp,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/place_timing/timing.rpt: $(BUILD)/$(1)/place_timing/inputs.sha256
	$$(call run_layout,$(1),$(BUILD)/$(1)/place_timing,flow/place_timing.tcl,$(BUILD)/$(1)/place/$(1).odb)

.PHONY: place_timing-$(1) place-$(1) picture-$(1)
place_timing-$(1): $(BUILD)/$(1)/place_timing/timing.rpt

place-$(1): $(BUILD)/$(1)/place_timing/timing.rpt

# Picture of the placed level
picture-$(1): runs/$(1)_placed.png

runs/$(1)_placed.png: $(BUILD)/$(1)/place/$(1).odb
	@echo "picture: $(1)"
	@LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(BUILD_ROOT) \
	  PICTURE_DEF=$(abspath $(BUILD)/$(1)/place/$(1).def) PICTURE=$(abspath $$@) \
	  PICTURE_RESOLUTION=$$(PICTURE_RESOLUTION_$(1)) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -exit -no_splash flow/picture.tcl > $(BUILD)/$(1)/place/picture.log 2>&1
endef

$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(level),$(stage)))))
$(foreach revision,$(REVISIONS_lpm_top),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,lpm_top,$(stage),$(revision)))))
$(foreach level,$(LEVELS),$(eval $(call layout_timing,$(level))))

PICTURE_RESOLUTION_lpm_class := 0.25
PICTURE_RESOLUTION_lpm_update := 0.2
PICTURE_RESOLUTION_lpm_top := 0.6

# Partition views for the top: abstract and timing views of the routed partition,
# one timing corner per session
# $(1) partition
define layout_abstract
$(BUILD)/$(1)/abstract/inputs.sha256: FORCE flow/setup.tcl flow/common.tcl flow/$(1)/settings.tcl flow/abstract.tcl \
    $(BUILD)/$(1)/final/$(1).odb $(SDC_$(1))
	$$(call update_stamp,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib) &: \
    $(BUILD)/$(1)/abstract/inputs.sha256
	$(foreach corner,$(VIEW_CORNERS),
	$$(call run_layout,$(1),$(BUILD)/$(1)/abstract,flow/abstract.tcl,$(BUILD)/$(1)/final/$(1).odb,$(corner))
	@mv $(BUILD)/$(1)/abstract/abstract.log $(BUILD)/$(1)/abstract/abstract_$(corner).log)

.PHONY: abstract-$(1)
abstract-$(1): $(BUILD)/$(1)/abstract/$(1).lef
endef

$(foreach part,$(PARTITIONS_lpm_top),$(eval $(call layout_abstract,$(part))))

# GDS of a routed level, with the layouts of its cells and partitions merged in
# The fakeram and fakeregfile macros of the platform have no layout and stay black boxes.
GDS_ALLOW_EMPTY := fake(ram|regfile).*
GDS_VTS := R L SL
MACROS_lpm_class := fakeram_256x128
MACROS_lpm_update := fakeregfile_64x64
MACROS_lpm_top := fakeram7_256x256 fakeram7_2048x39

# $(1) level, $(2) revision or empty for the base
define layout_gds
$(BUILD)/$(call revision_folder,$(1),$(2))/final/$(1).gds: $(BUILD)/$(call revision_folder,$(1),$(2))/final/$(1).def flow/merge_gds.py \
    $(foreach part,$(PARTITIONS_$(1)),$(BUILD)/$(part)/final/$(part).gds $(BUILD)/$(part)/abstract/$(part).lef)
	@echo "gds: $(call revision_folder,$(1),$(2))"
	@cd $(BUILD)/$(call revision_folder,$(1),$(2))/final && $(PYTHON_EXE) $(abspath flow/merge_gds.py) --def $(1).def --top $(1) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) \
	    $(foreach part,$(PARTITIONS_$(1)),$(abspath $(BUILD)/$(part)/abstract/$(part).lef)) \
	  --gds $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  $(if $(PARTITIONS_$(1)),--blocks $(foreach part,$(PARTITIONS_$(1)),$(abspath $(BUILD)/$(part)/final/$(part).gds))) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(1).gds > gds.log 2>&1 \
	  || { tail -5 gds.log; echo "gds: $(call revision_folder,$(1),$(2)) failed"; rm -f $(1).gds; exit 1; }

.PHONY: gds-$(call revision_folder,$(1),$(2)) route-$(call revision_folder,$(1),$(2)) picture-routed-$(call revision_folder,$(1),$(2))
gds-$(call revision_folder,$(1),$(2)): $(BUILD)/$(call revision_folder,$(1),$(2))/final/$(1).gds

route-$(call revision_folder,$(1),$(2)): $(BUILD)/$(call revision_folder,$(1),$(2))/final/$(1).gds

# Picture of the routed level
picture-routed-$(call revision_folder,$(1),$(2)): runs/$(call revision_folder,$(1),$(2))_routed.png

runs/$(call revision_folder,$(1),$(2))_routed.png: $(BUILD)/$(call revision_folder,$(1),$(2))/final/$(1).def
	@echo "picture: $(call revision_folder,$(1),$(2)) routed"
	@LEVEL=$(1) REVISION=$(2) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(BUILD_ROOT) \
	  PICTURE_DEF=$(abspath $(BUILD)/$(call revision_folder,$(1),$(2))/final/$(1).def) PICTURE=$(abspath $$@) \
	  PICTURE_RESOLUTION=$$(PICTURE_RESOLUTION_ROUTED_$(1)) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -exit -no_splash flow/picture.tcl > $(BUILD)/$(call revision_folder,$(1),$(2))/final/picture.log 2>&1
endef

$(foreach level,$(LEVELS),$(eval $(call layout_gds,$(level))))
$(foreach revision,$(REVISIONS_lpm_top),$(eval $(call layout_gds,lpm_top,$(revision))))

# Routed wires make a picture heavier, so these are coarser, to stay under 300 KB
PICTURE_RESOLUTION_ROUTED_lpm_class := 0.32
PICTURE_RESOLUTION_ROUTED_lpm_update := 0.2
PICTURE_RESOLUTION_ROUTED_lpm_top := 1.2

# Floorplan and scan check of a placed level
# $(1) level, $(2) revision or empty for the base
define layout_check
.PHONY: floorplan-check-$(call revision_folder,$(1),$(2))
floorplan-check-$(call revision_folder,$(1),$(2)): $(BUILD)/$(call revision_folder,$(1),$(2))/place/$(1).odb
	@cd $(BUILD)/$(call revision_folder,$(1),$(2))/place && LEVEL=$(1) REVISION=$(2) \
	  CHECK_DB=$(abspath $(BUILD)/$(call revision_folder,$(1),$(2))/place/$(1).odb) \
	  $(LAYOUT_EXE) -exit -no_splash $(abspath flow/check_floorplan.tcl) 2>&1 | grep -v '^read \|^generated-by' ; \
	  exit $$$${PIPESTATUS[0]}
endef

# Floorplan and scan check of the final database of an ECO folder
# $(1) folder, $(2) revision or empty for the base
define layout_check_final
.PHONY: floorplan-check-$(1)
floorplan-check-$(1): $(BUILD)/$(1)/final/lpm_top.odb
	@cd $(BUILD)/$(1)/final && LEVEL=lpm_top REVISION=$(2) CHECK_DB=$(abspath $(BUILD)/$(1)/final/lpm_top.odb) \
	  $(LAYOUT_EXE) -exit -no_splash $(abspath flow/check_floorplan.tcl) 2>&1 | grep -v '^read \|^generated-by' ; \
	  exit $$$${PIPESTATUS[0]}
endef

$(foreach level,$(LEVELS),$(eval $(call layout_check,$(level))))
$(foreach revision,$(REVISIONS_lpm_top),$(eval $(call layout_check,lpm_top,$(revision))))

# The check must fail on a damaged copy of the placed class partition
.PHONY: floorplan-check-damaged
floorplan-check-damaged: $(BUILD)/lpm_class/place/lpm_class.odb
	@cd $(BUILD)/lpm_class/place && DAMAGE_IN=$(abspath $<) DAMAGE_OUT=$(abspath $(BUILD)/lpm_class/place/damaged.odb) \
	  $(LAYOUT_EXE) -exit -no_splash $(abspath tests/cases/floorplan_damage.tcl) > floorplan_damage.log 2>&1 \
	  || { tail -5 floorplan_damage.log; echo "could not damage the database"; exit 1; }
	@cd $(BUILD)/lpm_class/place && LEVEL=lpm_class CHECK_DB=$(abspath $(BUILD)/lpm_class/place/damaged.odb) \
	  $(LAYOUT_EXE) -exit -no_splash $(abspath flow/check_floorplan.tcl) > floorplan_check_damaged.log 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL\|^Floorplan' floorplan_check_damaged.log; \
	  if [ $$status -eq 0 ]; then echo "floorplan check passed a damaged database"; exit 1; fi; \
	  for name in pin_sides macro_orientation scan_chains aspect_ratio; do \
	    grep -q "^FAIL $$name" floorplan_check_damaged.log || { echo "floorplan check missed the damage to $$name"; exit 1; }; \
	  done; \
	  echo "floorplan check failed the damaged database as expected"

floorplan-check: floorplan-check-lpm_class floorplan-check-damaged

# Flat timing of the whole block, one session for each revision, mode and corner
# The reference views are sign-off's export and extraction of each level. FLAT_VIEWS=flow
# takes the flow's final netlists and parasitics instead.
FLAT_VIEWS ?= signoff
FLAT_MODES := func shift
FLAT_CORNERS := ss ff

# Sign-off run of a revision's folder
signoff_run_folder = $(BUILD)/signoff/$(1)

# $(1) output folder, $(2) mode, $(3) corner, $(4) views, $(5) damaged case, $(6) revision's folder
define run_flat_timing
	@mkdir -p $(1)
	@cd $(1) && PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(call folder_root,$(6)) CONSTRAINTS_DIR=$(abspath constraints) \
	  FLAT_VIEWS=$(4) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORT_DIR=. FLAT_CASE=$(5) LAYOUT_THREADS=4 \
	  FLAT_TOP_FOLDER=$(6) FLAT_TOP_RUN=$(abspath $(call signoff_run_folder,$(6))) \
	  $(if $(filter $(6),$(GRADE_TOP_FOLDERS)),FLAT_GRADE=$(GRADE)) \
	  $(LAYOUT_EXE) -exit -no_splash -threads 4 $(abspath flow/flat_timing.tcl) > flat.log 2>&1; \
	  status=$$?; grep '^flat_timing: \(PASS\|FAIL\)\|^flat_timing: .*\(worst slack\|insertion\)' flat.log; (exit $$status)
endef

# $(1) revision's folder, $(2) mode, $(3) corner
define flat_timing_target
.PHONY: flat-timing-$(1)-$(2)-$(3)
flat-timing-$(1)-$(2)-$(3):
	$$(call run_flat_timing,$(BUILD)/$(1)/checks/flat_$(2)_$(3),$(2),$(3),$(FLAT_VIEWS),,$(1))
endef

$(foreach folder,$(TOP_FOLDERS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_timing_target,$(folder),$(mode),$(corner))))))

# Every mode and corner of one revision, and each mode and corner of every revision
$(foreach folder,$(TOP_FOLDERS),$(eval flat-timing-$(folder): \
  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(folder)-$(mode)-$(corner)))))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval flat-timing-$(mode)-$(corner): \
  $(foreach folder,$(TOP_FOLDERS),flat-timing-$(folder)-$(mode)-$(corner)))))

.PHONY: flat-timing flat-timing-damaged $(addprefix flat-timing-,$(TOP_FOLDERS)) \
  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))
flat-timing: $(addprefix flat-timing-,$(TOP_FOLDERS))

# The check must fail when one clock buffer inside a partition copy is slowed
flat-timing-damaged:
	@$(call run_flat_timing,$(BUILD)/lpm_top/checks/flat_damaged,func,ss,flow,$(abspath tests/cases/flat_timing_slow_clock.tcl),lpm_top) \
	  && { echo "flat timing passed a damaged case"; exit 1; } || true
	@for item in "core_clk insertion" "core_clk skew" "setup slack"; do \
	  grep -q "^fail $$item" $(BUILD)/lpm_top/checks/flat_damaged/summary.txt \
	    || { echo "flat timing missed the damage: $$item"; exit 1; }; \
	done
	@echo "flat timing failed the damaged case as expected"

# Router settings that the metal-only change of release 1.3 sources
METAL_HOOKS := tools/metal_hooks.tcl
