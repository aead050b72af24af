# Synthesis with gatesyn

GATESYN ?= gatesyn
SYNTH_LEVELS := lpm_class lpm_update lpm_top
SYNTH_TARGETS := $(addprefix synth-,$(SYNTH_LEVELS))
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# One netlist, log and count report per level
define synth_level
build/$(1)/synth/$(1).v: tools/synth.tcl constraints/$(1).func.sdc design.json $$(SYNTH_RTL)
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@D)/counts.txt
	@echo "synth: $(1), log in $$(@D)/synth.log"
	@($$(GATESYN) tools/synth.tcl $(1) $$(@D); echo $$$$? > $$(@D)/synth.rc) 2>&1 | tee $$(@D)/synth.log
	@exit $$$$(cat $$(@D)/synth.rc)

synth-$(1): build/$(1)/synth/$(1).v
	@cat build/$(1)/synth/counts.txt
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: $(SYNTH_TARGETS)
