# Raiatea-LPM build

SHELL := /bin/bash
.DEFAULT_GOAL := all

LEVELS := lpm_class lpm_update lpm_top
BUILD := build

# tool recipes
include tools/synth.mk
include tools/layout.mk
include tools/power.mk
include tools/equiv.mk
include tools/sim.mk
include scripts/checks.mk

.PHONY: all synth place route check bench mutants early signoff project-checks power-sources clean-signoff

all: route

synth: $(addprefix synth-,$(LEVELS))

place: $(addprefix place-,$(LEVELS))

route: $(addprefix route-,$(LEVELS))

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
check: mutants place-lpm_class equiv-lpm_class early floorplan-check

# the project's own checks of what sign-off does not measure
project-checks: scan-sim xprop-sim xprop-sim-unreset scan-sim-damaged vt-share vt-share-over \
  floorplan-check-lpm_class floorplan-check-lpm_update floorplan-check-lpm_top floorplan-check-damaged \
  flat-timing flat-timing-damaged ir-total ir-total-damaged idle-power idle-power-damaged

# supply feed points of the top, from its routed DEF
power-sources: route-lpm_top
	python3 scripts/power_sources.py $(BUILD)/lpm_top/final/lpm_top.def --out signoff/lpm_top.sources.toml

# every level from a clean checkout to GDS, then sign-off of each and the project's checks
# Each level is judged even when an earlier one fails, and the target fails unless every
# level gives SIGNOFF PASS and every check of the project passes.
signoff: route power-sources
	status=0; \
	mkdir -p $(BUILD)/signoff; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml 2>&1 | tee $(BUILD)/signoff/$$level.log; \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$$level.log || status=1; \
	done; \
	$(MAKE) project-checks || status=1; \
	exit $$status

clean-signoff:
	rm -rf $(BUILD)/signoff
