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

.PHONY: all synth place check bench mutants early signoff-function floorplan-check clean-signoff

all: place

synth: $(addprefix synth-,$(LEVELS))

place: $(addprefix place-,$(LEVELS))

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

clean-signoff:
	rm -rf $(BUILD)/signoff
