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

# Top of the patched copy for the ECO, from the manifest that make eco-source writes
build/lpm_top_eco/synth/lpm_top.v: tools/synth.tcl constraints/lpm_top.func.sdc build/eco/source.sha256 | build/eco/design.json
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/counts.txt
	@echo "synth: lpm_top of the patched copy, log in $(@D)/synth.log"
	@(SYNTH_MANIFEST=build/eco/design.json $(GATESYN) tools/synth.tcl lpm_top $(@D); echo $$? > $(@D)/synth.rc) 2>&1 | tee $(@D)/synth.log
	@exit $$(cat $(@D)/synth.rc)

.PHONY: synth-lpm_top_eco
synth-lpm_top_eco: build/lpm_top_eco/synth/lpm_top.v
	@cat build/lpm_top_eco/synth/counts.txt

# Every level of the release 1.2 copy, from the manifest that make spare-source writes
define synth_spare_level
build/$(1)_spare/synth/$(1).v: tools/synth.tcl constraints/$(1).func.sdc build/eco_spares/rtl.sha256
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@D)/counts.txt
	@echo "synth: $(1) of the 1.2 copy, log in $$(@D)/synth.log"
	@(SYNTH_MANIFEST=build/eco_spares/design.json $$(GATESYN) tools/synth.tcl $(1) $$(@D); echo $$$$? > $$(@D)/synth.rc) 2>&1 | tee $$(@D)/synth.log
	@exit $$$$(cat $$(@D)/synth.rc)

.PHONY: synth-$(1)_spare
synth-$(1)_spare: build/$(1)_spare/synth/$(1).v
	@cat build/$(1)_spare/synth/counts.txt
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_spare_level,$(level))))

# Levels of the release 1.3 copy that change or hold the changed partition
METAL_SYNTH_LEVELS := lpm_update lpm_top
define synth_metal_level
build/$(1)_metal/synth/$(1).v: tools/synth.tcl constraints/$(1).func.sdc build/eco_metal/rtl.sha256
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@D)/counts.txt
	@echo "synth: $(1) of the 1.3 copy, log in $$(@D)/synth.log"
	@(SYNTH_MANIFEST=build/eco_metal/design.json $$(GATESYN) tools/synth.tcl $(1) $$(@D); echo $$$$? > $$(@D)/synth.rc) 2>&1 | tee $$(@D)/synth.log
	@exit $$$$(cat $$(@D)/synth.rc)

.PHONY: synth-$(1)_metal
synth-$(1)_metal: build/$(1)_metal/synth/$(1).v
	@cat build/$(1)_metal/synth/counts.txt
endef

$(foreach level,$(METAL_SYNTH_LEVELS),$(eval $(call synth_metal_level,$(level))))

# Every level of the 1.1 GHz grade, from the 1.3 copy's RTL at the grade's constraints
define synth_grade_level
build/$(1)_$(GRADE)/synth/$(1).v: tools/synth.tcl constraints/$(1)_$(GRADE).func.sdc build/eco_metal/rtl.sha256
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@D)/counts.txt
	@echo "synth: $(1) of the $(GRADE) grade, log in $$(@D)/synth.log"
	@(SYNTH_MANIFEST=build/eco_metal/design.json SYNTH_SDC=constraints/$(1)_$(GRADE).func.sdc \
	  $$(GATESYN) tools/synth.tcl $(1) $$(@D); echo $$$$? > $$(@D)/synth.rc) 2>&1 | tee $$(@D)/synth.log
	@exit $$$$(cat $$(@D)/synth.rc)

.PHONY: synth-$(1)_$(GRADE)
synth-$(1)_$(GRADE): build/$(1)_$(GRADE)/synth/$(1).v
	@cat build/$(1)_$(GRADE)/synth/counts.txt
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_grade_level,$(level))))
