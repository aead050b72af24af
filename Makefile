# Raiatea-LPM build

SHELL := /bin/bash
.DEFAULT_GOAL := all

LEVELS := lpm_class lpm_update lpm_top

BUILD := build

# Release 1.1 tops, made by a functional ECO on each revision's released layout
ECO_FOLDERS := lpm_top_eco lpm_top_short_eco

# Release 1.2 levels, made by an ECO on the 1.0 partitions and on each revision's 1.1 top
# The 1.2 tops read the 1.2 partitions, which a build root of their own holds under the
# partitions' names.
SPARE_PARTITION_FOLDERS := lpm_class_spare lpm_update_spare
SPARE_TOP_FOLDERS := lpm_top_spare lpm_top_short_spare
SPARE_ROOT := $(BUILD)/spare_root

# Release 1.3 levels, made by a metal-only change of the 1.2 update partition
# The 1.3 tops are the 1.2 tops with that partition, and their build root holds it and the
# 1.2 class partition under the partitions' names.
METAL_PARTITION_FOLDERS := lpm_update_metal
METAL_TOP_FOLDERS := lpm_top_metal lpm_top_short_metal
METAL_ROOT := $(BUILD)/metal_root

# Release 2.0 levels, the 1.1 GHz grade, laid out again from the 1.3 RTL at every level
# The 2.0 tops read the 2.0 partitions, which a build root of their own holds under the
# partitions' names.
GRADE := 1100mhz
GRADE_PARTITION_FOLDERS := lpm_class_$(GRADE) lpm_update_$(GRADE)
GRADE_TOP_FOLDERS := lpm_top_$(GRADE) lpm_top_short_$(GRADE)
GRADE_ROOT := $(BUILD)/grade_root
partition_folder = $(if $(filter $(2),$(SPARE_TOP_FOLDERS)),$(1)_spare,$(if $(filter $(2),$(METAL_TOP_FOLDERS)),$(if $(filter lpm_update,$(1)),$(1)_metal,$(1)_spare),$(if $(filter $(2),$(GRADE_TOP_FOLDERS)),$(1)_$(GRADE),$(1))))
folder_root = $(if $(filter $(1),$(SPARE_TOP_FOLDERS)),$(abspath $(SPARE_ROOT)),$(if $(filter $(1),$(METAL_TOP_FOLDERS)),$(abspath $(METAL_ROOT)),$(if $(filter $(1),$(GRADE_TOP_FOLDERS)),$(abspath $(GRADE_ROOT)),$(BUILD_ROOT))))

# tool recipes
include tools/synth.mk
include tools/layout.mk
include tools/handoff.mk
include tools/models.mk
include tools/probe.mk
include tools/power.mk
include tools/equiv.mk
include tools/sim.mk
include scripts/checks.mk
include scripts/revisions.mk
include scripts/eco.mk
include scripts/spares.mk
include scripts/metal.mk
include scripts/grade.mk
include scripts/retime.mk

.PHONY: all synth place route check bench mutants early signoff project-checks power-sources clean-signoff handoff

all: route handoff

synth: $(addprefix synth-,$(LEVELS))

place: $(addprefix place-,$(LEVELS))

route: $(addprefix route-,$(LEVELS)) $(foreach revision,$(REVISIONS_lpm_top),route-lpm_top_$(revision)) \
  $(addprefix route-,$(ECO_FOLDERS)) route-spares route-metal

# run the testbench through sign-off
bench:
	signoff run signoff/lpm_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# bench with coverage and mutants
mutants:
	signoff run signoff/lpm_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/mutants

# constraints of every level before routing
early: early-lpm_class early-lpm_update early-lpm_top

early-lpm_class: place-lpm_class
	signoff run signoff/lpm_class.toml --early $(BUILD)/lpm_class/place/lpm_class.def --out $(BUILD)/signoff/early_lpm_class

early-lpm_update: place-lpm_update
	signoff run signoff/lpm_update.toml --early $(BUILD)/lpm_update/place/lpm_update.def --out $(BUILD)/signoff/early_lpm_update

early-lpm_top: synth-lpm_top
	signoff run signoff/lpm_top.toml --early $(BUILD)/lpm_top/synth/lpm_top.v --out $(BUILD)/signoff/early_lpm_top

# test command of the project
check: mutants eco-bench spare-bench metal-bench place-lpm_class equiv-lpm_class early floorplan-check revision-check-floorplan revision-check-damaged

# the project's own checks of what sign-off does not measure
project-checks: scan-sim xprop-sim xprop-sim-unreset scan-sim-damaged vt-share vt-share-over \
  floorplan-check-lpm_class floorplan-check-lpm_update floorplan-check-lpm_top floorplan-check-lpm_top_short \
  $(addprefix floorplan-check-,$(ECO_FOLDERS) $(SPARE_TOP_FOLDERS) $(METAL_TOP_FOLDERS)) floorplan-check-damaged \
  revision-check revision-check-eco revision-check-spare revision-check-metal revision-check-damaged \
  spare-check spare-check-damaged spare-check-metal spare-check-metal-damaged metal-diff eco-refuse-check \
  flat-timing flat-timing-damaged ir-total ir-total-damaged idle-power idle-power-damaged \
  handoff-lef-check-damaged handoff-models-check-damaged

# hand-off views of both revisions, with the abstract and the timing models checked against
# the layout; the models are written from routed databases only
handoff: handoff-models-check handoff-spares handoff-metal
handoff-models handoff-models-check: $(foreach folder,$(TOP_FOLDERS),route-$(folder))

# layouts that the revision checks compare
revision-check-floorplan: floorplan-lpm_top floorplan-lpm_top_short
revision-check: route-lpm_top route-lpm_top_short
revision-check-damaged: floorplan-lpm_top floorplan-lpm_top_short

# supply feed points of each revision of the top, from its routed DEF
power-sources: $(foreach folder,$(TOP_FOLDERS),signoff/$(folder).sources.toml)

signoff/%.sources.toml: $(BUILD)/%/final/lpm_top.def scripts/power_sources.py
	python3 scripts/power_sources.py $< --out $@

# every level from a clean checkout to GDS, then sign-off of each and the project's own checks
# The partitions' runs go side by side, the 1.0 pair and then the 1.2 pair, then the 1.3
# update partition alone, then the tops
# one after the other, since a top's run holds about 14 GB in its own process and two of
# them ran this machine out of memory. The tops' levels check reads the partitions' verdicts. Each run is
# judged even when another fails, and the target fails unless every run gives SIGNOFF PASS
# and every check of the project passes.
SIGNOFF_FLAGS :=
SIGNOFF_PARTITIONS := lpm_class lpm_update
SIGNOFF_SPARE_PARTITIONS := $(SPARE_PARTITION_FOLDERS)
SIGNOFF_METAL_PARTITIONS := $(METAL_PARTITION_FOLDERS)
SIGNOFF_PARTITION_CORES := 7
SIGNOFF_TOP_CORES := 14

# $(1) configurations run side by side, $(2) cores of each
define run_signoff_group
	for config in $(1); do \
	  ( signoff run signoff/$$config.toml -j $(2) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$$config.log 2>&1; \
	    date +"signoff: %T $$(tail -1 $(BUILD)/signoff/$$config.log)" ) & \
	done; \
	wait
endef

signoff: route power-sources handoff
	@mkdir -p $(BUILD)/signoff
	@date +"signoff: start %F %T"
	@$(call run_signoff_group,$(SIGNOFF_PARTITIONS),$(SIGNOFF_PARTITION_CORES))
	@$(call run_signoff_group,$(SIGNOFF_SPARE_PARTITIONS),$(SIGNOFF_PARTITION_CORES))
	@$(call run_signoff_group,$(SIGNOFF_METAL_PARTITIONS),$(SIGNOFF_TOP_CORES))
	@$(foreach folder,$(TOP_FOLDERS),$(call run_signoff_group,$(folder),$(SIGNOFF_TOP_CORES));)
	@status=0; \
	$(MAKE) project-checks || status=1; \
	for config in $(SIGNOFF_PARTITIONS) $(SIGNOFF_SPARE_PARTITIONS) $(SIGNOFF_METAL_PARTITIONS) $(TOP_FOLDERS); do \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$$config.log || { echo "signoff: $$config is not signed off"; status=1; }; \
	done; \
	date +"signoff: end %F %T"; \
	exit $$status

clean-signoff:
	rm -rf $(BUILD)/signoff
