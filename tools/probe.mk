# Input pin loads of the top's timing models against flat timing

LOAD_PROBE_FOLDERS := $(filter-out $(SPARE_TOP_FOLDERS) $(METAL_TOP_FOLDERS) $(GRADE_TOP_FOLDERS),$(TOP_FOLDERS))
LOAD_PROBE_CORNERS := ss ff
LOAD_PROBE_DRIVER := BUFx4_ASAP7_75t_R
LOAD_PROBE_SIDES := model driven ideal
LOAD_PROBE_MODELS ?= $(HANDOFF_DIR)
LOAD_PROBE_ROOT ?= $(BUILD)

# Files that the probe of one folder and corner reads
# They are hashed in the recipe, not named as prerequisites, so that the probe never starts
# a layout stage or a model. A missing file stops the probe instead.
load_probe_dir = $(LOAD_PROBE_ROOT)/$(1)/models/load_probe_$(2)
load_probe_inputs = $(LOAD_PROBE_MODELS)/$(1)/lpm_top_$(2).lib $(BUILD)/$(1)/models/$(2)/models_$(2).sdc \
  $(BUILD)/$(1)/final/lpm_top.v $(BUILD)/$(1)/final/lpm_top.spef \
  $(foreach part,$(PARTITIONS_lpm_top),$(BUILD)/$(part)/final/$(part).v $(BUILD)/$(part)/final/$(part).spef) \
  flow/model_load_probe.tcl

# One side of the probe in a session of its own: the model behind the drivers, the final
# netlists behind the same drivers, then the netlists with ideal ports and the comparison
# $(1) folder, $(2) corner, $(3) side
load_probe_session = (cd $(call load_probe_dir,$(1),$(2)) && PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(BUILD_ROOT) \
  PROBE_FOLDER=$(1) PROBE_CORNER=$(2) PROBE_SIDE=$(3) PROBE_DRIVER=$(LOAD_PROBE_DRIVER) \
  PROBE_MODEL=$(abspath $(LOAD_PROBE_MODELS)/$(1)/lpm_top_$(2).lib) \
  PROBE_SDC=$(abspath $(BUILD)/$(1)/models/$(2)/models_$(2).sdc) \
  PROBE_DIR=$(abspath $(call load_probe_dir,$(1),$(2))) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  $(LAYOUT_EXE) -exit -no_splash -threads $(LAYOUT_THREADS) $(abspath flow/model_load_probe.tcl) \
  > $(3).log 2>&1 || { tail -5 $(3).log; echo "load probe: $(1) $(2) $(3) side failed"; exit 1; })

# $(1) folder, $(2) corner
define load_probe_rules
$(call load_probe_dir,$(1),$(2))/inputs.sha256: FORCE
	@for file in $(call load_probe_inputs,$(1),$(2)); do \
	  test -f $$$$file || { echo "load probe: $$$$file is missing"; exit 1; }; \
	done
	$$(call update_stamp,$$@,$(call load_probe_inputs,$(1),$(2)))

$(call load_probe_dir,$(1),$(2))/ports_$(2).txt: $(call load_probe_dir,$(1),$(2))/inputs.sha256
	@echo "load probe: $(1) at $(2), model $(LOAD_PROBE_MODELS)/$(1)/lpm_top_$(2).lib"
	@rm -f $$@ $(foreach side,$(LOAD_PROBE_SIDES),$(call load_probe_dir,$(1),$(2))/$(side)_$(2).txt)
	@start=$$$$(date +%s); \
	$(foreach side,$(LOAD_PROBE_SIDES),$(call load_probe_session,$(1),$(2),$(side)) && ) \
	echo "$$$$(( $$$$(date +%s) - start )) s" > $(call load_probe_dir,$(1),$(2))/runtime.txt
	@test -s $$@ || { echo "load probe: $(1) $(2) wrote no table"; exit 1; }
	@grep '^model_load_probe: $(2) ' $(call load_probe_dir,$(1),$(2))/ideal.log
endef

$(foreach folder,$(LOAD_PROBE_FOLDERS),$(foreach corner,$(LOAD_PROBE_CORNERS),$(eval $(call load_probe_rules,$(folder),$(corner)))))

.PHONY: model-load-probe $(foreach folder,$(LOAD_PROBE_FOLDERS),model-load-probe-$(folder))

$(foreach folder,$(LOAD_PROBE_FOLDERS),$(eval model-load-probe-$(folder): \
  $(foreach corner,$(LOAD_PROBE_CORNERS),$(call load_probe_dir,$(folder),$(corner))/ports_$(corner).txt)))

model-load-probe: $(foreach folder,$(LOAD_PROBE_FOLDERS),model-load-probe-$(folder))
