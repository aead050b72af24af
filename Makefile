# Raiatea-LPM build

SHELL := /bin/bash
.DEFAULT_GOAL := all

LEVELS := lpm_class lpm_update lpm_top
BUILD := build

# tool recipes
include tools/synth.mk
include tools/layout.mk
include tools/equiv.mk
include tools/sim.mk
include scripts/checks.mk

.PHONY: all synth place route check bench mutants early signoff project-checks clean-signoff

all: route

synth: $(addprefix synth-,$(LEVELS))

place: $(addprefix place-,$(LEVELS))

route: $(addprefix route-,$(LEVELS))

# run the testbench through sign-off
bench:
	signoff run signoff/lpm_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# bench with mutants
mutants:
	signoff run signoff/lpm_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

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
  floorplan-check-lpm_class floorplan-check-lpm_update floorplan-check-lpm_top floorplan-check-damaged

# every level from a clean checkout to GDS, then sign-off of each and the project's checks
# Each level is judged even when an earlier one fails, and the target fails if any did.
signoff: route
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml || status=1; \
	done; \
	$(MAKE) project-checks || status=1; \
	exit $$status

clean-signoff:
	rm -rf $(BUILD)/signoff
