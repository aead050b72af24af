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

# Levels of the latest releases, 2.0 and 1.3, which make signoff signs off, and of the
# earlier ones
SIGNOFF_LATEST_PARTITIONS := $(GRADE_PARTITION_FOLDERS) lpm_class_spare $(METAL_PARTITION_FOLDERS)
SIGNOFF_LATEST_TOPS := $(GRADE_TOP_FOLDERS) $(METAL_TOP_FOLDERS)
SIGNOFF_EARLIER_PARTITIONS := lpm_class lpm_update lpm_class_spare lpm_update_spare
SIGNOFF_EARLIER_TOPS := lpm_top lpm_top_short $(ECO_FOLDERS) $(SPARE_TOP_FOLDERS)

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
include scripts/grade_checks.mk
include scripts/grade_handoff.mk

.PHONY: all synth place route check bench mutants early signoff signoff-earlier project-checks project-checks-latest \
  project-checks-earlier power-sources clean-signoff handoff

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
check: mutants eco-bench spare-bench metal-bench grade-bench place-lpm_class equiv-lpm_class early early-grade floorplan-check \
  revision-check-floorplan revision-check-damaged

# the project's own checks of what sign-off does not measure
# Each check of the tops runs on every top of its releases, and each must also be seen to
# fail on its damaged case.
top_checks = $(foreach folder,$(1),scan-sim-$(folder) xprop-sim-$(folder) vt-share-$(folder) flat-timing-$(folder) \
  ir-total-$(folder) idle-power-$(folder) floorplan-check-$(folder))
DAMAGED_CHECKS := scan-sim-damaged vt-share-over floorplan-check-damaged revision-check-damaged spare-check-damaged \
  spare-check-metal-damaged flat-timing-damaged ir-total-damaged idle-power-damaged handoff-lef-check-damaged \
  handoff-models-check-damaged

project-checks-latest: $(call top_checks,$(SIGNOFF_LATEST_TOPS)) xprop-sim-unreset \
  revision-check-metal spare-check-lpm_class_spare spare-check-metal metal-diff $(GRADE_CHECKS) $(DAMAGED_CHECKS)

project-checks-earlier: $(call top_checks,$(SIGNOFF_EARLIER_TOPS)) scan-sim-lpm_class scan-sim-lpm_update \
  floorplan-check-lpm_class floorplan-check-lpm_update revision-check revision-check-eco revision-check-spare \
  spare-check eco-refuse-check $(DAMAGED_CHECKS)

project-checks: project-checks-latest project-checks-earlier

# hand-off views of both revisions, with the abstract and the timing models checked against
# the layout; the models are written from routed databases only
handoff: handoff-models-check handoff-spares handoff-metal handoff-grade
handoff-models handoff-models-check: $(foreach folder,$(TOP_FOLDERS),route-$(folder))

# layouts that the revision checks compare
revision-check-floorplan: floorplan-lpm_top floorplan-lpm_top_short
revision-check: route-lpm_top route-lpm_top_short
revision-check-damaged: floorplan-lpm_top floorplan-lpm_top_short

# supply feed points of each revision of the top, from its routed DEF
power-sources: $(foreach folder,$(TOP_FOLDERS),signoff/$(folder).sources.toml)

signoff/%.sources.toml: $(BUILD)/%/final/lpm_top.def scripts/power_sources.py
	python3 scripts/power_sources.py $< --out $@

# Every level from a clean checkout to GDS, then sign-off of the latest releases, 2.0 and
# 1.3, and the project's own checks of them
# The partitions run side by side in pairs: the two 2.0 partitions, then the two that 1.3
# holds (the 1.2 class partition and the 1.3 update partition). The tops follow two at a
# time at half the cores each, which held about 30 GB. The tops' levels check reads the
# partitions' verdicts. Each run is judged even when another fails, and the target fails
# unless every run gives SIGNOFF PASS and every check of the project passes.
# The releases 1.0 to 1.2 have a target of their own, signoff-earlier, since their layouts
# do not change with the later ones.
SIGNOFF_FLAGS :=
SIGNOFF_PARTITION_CORES := 7
SIGNOFF_TOP_CORES := 7

# $(1) configurations run side by side, $(2) cores of each
define run_signoff_group
	for config in $(1); do \
	  ( signoff run signoff/$$config.toml -j $(2) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$$config.log 2>&1; \
	    date +"signoff: %T $$(tail -1 $(BUILD)/signoff/$$config.log)" ) & \
	done; \
	wait
endef

# $(1) configurations, in pairs
signoff_pairs = $(foreach index,1 3 5 7,$(if $(word $(index),$(1)),$(call run_signoff_group,$(wordlist $(index),$(shell echo $$(($(index) + 1))),$(1)),$(2));))

# $(1) partitions, $(2) tops, $(3) project checks
define signoff_releases
	@mkdir -p $(BUILD)/signoff
	@date +"signoff: start %F %T"
	@$(call signoff_pairs,$(1),$(SIGNOFF_PARTITION_CORES))
	@$(call signoff_pairs,$(2),$(SIGNOFF_TOP_CORES))
	@status=0; \
	$(MAKE) $(3) || status=1; \
	for config in $(1) $(2); do \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$$config.log || { echo "signoff: $$config is not signed off"; status=1; }; \
	done; \
	date +"signoff: end %F %T"; \
	exit $$status
endef

signoff: route power-sources handoff
	$(call signoff_releases,$(SIGNOFF_LATEST_PARTITIONS),$(SIGNOFF_LATEST_TOPS),project-checks-latest)

signoff-earlier: route power-sources handoff
	$(call signoff_releases,$(SIGNOFF_EARLIER_PARTITIONS),$(SIGNOFF_EARLIER_TOPS),project-checks-earlier)

clean-signoff:
	rm -rf $(BUILD)/signoff
