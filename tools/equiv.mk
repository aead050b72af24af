# Equivalence of the partition netlists with eqcheck

EQCHECK ?= eqcheck
EQCHECK_LEVELS := lpm_class lpm_update
EQCHECK_TARGETS := $(addprefix equiv-,$(EQCHECK_LEVELS))

# The last netlist of the layout flow
eqcheck_netlist = build/$(1)/place/$(1).v

# eqcheck refuses links and inputs in its working folder, so it runs in the real folder
# with its inputs one folder below
define eqcheck_level
equiv-$(1): $$(call eqcheck_netlist,$(1)) build/$(1)/synth/$(1).v
	python3 tools/eqcheck_job.py $(1) $$< build/$(1)/synth/stages build/$(1)/eqcheck
	cd $$$$(realpath build/$(1)/eqcheck) && $$(EQCHECK) --config job.yaml
endef

$(foreach level,$(EQCHECK_LEVELS),$(eval $(call eqcheck_level,$(level))))

.PHONY: $(EQCHECK_TARGETS)
