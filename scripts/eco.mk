# Release 1.1 change as an ECO on the signed-off tops

ECO_NAME := default_parity
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_COPIED := $(shell find rtl tb model macros -type f | sort) design.json

.PHONY: eco-source eco-bench

# Copy the sources and apply the patches, again only when the content of an input changes
$(ECO_BUILD)/source.sha256: FORCE $(ECO_COPIED) $(ECO_PATCHES) scripts/eco_manifest.py
	$(call update_stamp,$@,$(filter-out FORCE,$^))

$(ECO_BUILD)/design.json: $(ECO_BUILD)/source.sha256
	@echo "eco: patched copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_COPIED) $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@if find $(ECO_SRC) -name '*.rej' | grep -q .; then echo "eco: rejected hunks"; exit 1; fi
	@python3 scripts/eco_manifest.py $(ECO_SRC) --out $@

eco-source: $(ECO_BUILD)/design.json

# testbench of the patched copy through sign-off
eco-bench: eco-source
	signoff run signoff/lpm_top_eco.toml --only lock,design,bench --out $(BUILD)/signoff/eco_bench

# Netlist patch: the new and changed registers' cones, from both synthesized tops
ECO_PATCH := $(ECO_BUILD)/patch.tcl
ECO_LEFS := $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS_lpm_top),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(foreach part,$(PARTITIONS_lpm_top),$(BUILD)/$(part)/abstract/$(part).lef)
ECO_NETLISTS := $(BUILD)/lpm_top/synth/lpm_top.v $(BUILD)/lpm_top_eco/synth/lpm_top.v

$(ECO_BUILD)/patch.sha256: FORCE $(ECO_NETLISTS) $(ECO_DIR)/registers.txt scripts/eco_cones.py $(ECO_LEFS)
	$(call update_stamp,$@,$(filter-out FORCE,$^))

$(ECO_PATCH): $(ECO_BUILD)/patch.sha256
	@python3 scripts/eco_cones.py $(ECO_NETLISTS) $(addprefix --lef ,$(ECO_LEFS)) \
	  --registers $(ECO_DIR)/registers.txt --out $@

.PHONY: eco-patch
eco-patch: $(ECO_PATCH)

# Layout of each revision's ECO, from that revision's released final database
# Both stages run in the router with the revision's settings. The patch stage adds, places
# and routes the new cells and repairs them, and the final stage fills and extracts as in
# the released flow.
# $(1) ECO folder, $(2) released folder, $(3) revision or empty for the base
define eco_layout
$(BUILD)/$(1)/eco_patch/inputs.sha256: FORCE flow/setup.tcl flow/common.tcl flow/lpm_top/settings.tcl \
    $(if $(3),flow/lpm_top/$(3).tcl) flow/eco_patch.tcl $(ECO_PATCH) $(BUILD)/$(2)/final/lpm_top.odb \
    $(SDC_lpm_top) $(call abstract_files,lpm_top)
	$$(call update_stamp,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/eco_patch/lpm_top.odb $(BUILD)/$(1)/eco_patch/lpm_top.def $(BUILD)/$(1)/eco_patch/lpm_top.v &: \
    $(BUILD)/$(1)/eco_patch/inputs.sha256
	$$(call run_layout,lpm_top,$(BUILD)/$(1)/eco_patch,flow/eco_patch.tcl,$(BUILD)/$(2)/final/lpm_top.odb,,$(repair_corners),8,$(3),ECO_PATCH=$(abspath $(ECO_PATCH)))

$(BUILD)/$(1)/final/inputs.sha256: FORCE flow/setup.tcl flow/common.tcl flow/lpm_top/settings.tcl \
    $(if $(3),flow/lpm_top/$(3).tcl) flow/final.tcl $(BUILD)/$(1)/eco_patch/lpm_top.odb \
    $(SDC_lpm_top) $(call abstract_files,lpm_top)
	$$(call update_stamp,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/final/lpm_top.odb $(BUILD)/$(1)/final/lpm_top.def $(BUILD)/$(1)/final/lpm_top.v &: \
    $(BUILD)/$(1)/final/inputs.sha256
	$$(call run_layout,lpm_top,$(BUILD)/$(1)/final,flow/final.tcl,$(BUILD)/$(1)/eco_patch/lpm_top.odb,,$(repair_corners),,$(3))

.PHONY: eco_patch-$(1) final-$(1)
eco_patch-$(1): $(BUILD)/$(1)/eco_patch/lpm_top.odb
final-$(1): $(BUILD)/$(1)/final/lpm_top.odb
endef

eco_released_lpm_top_eco := lpm_top
eco_released_lpm_top_short_eco := lpm_top_short
$(foreach folder,$(ECO_FOLDERS),$(eval $(call eco_layout,$(folder),$(eco_released_$(folder)),$(call folder_revision,$(folder)))))

# GDS and route targets, named like the revisions' (route-lpm_top_eco and route-lpm_top_short_eco)
$(foreach folder,$(ECO_FOLDERS),$(eval $(call layout_gds,lpm_top,$(patsubst lpm_top_%,%,$(folder)))))
$(foreach folder,$(ECO_FOLDERS),$(eval $(call layout_check_final,$(folder),$(call folder_revision,$(folder)))))

# Zoomed picture of the new cells in each ECO
$(foreach folder,$(ECO_FOLDERS),$(eval picture-$(folder): runs/$(folder)_cells.png))
runs/%_eco_cells.png: $(BUILD)/%_eco/final/lpm_top.def $(BUILD)/%_eco/eco_patch/eco_report.txt flow/eco_picture.tcl
	@echo "picture: $*_eco cells"
	@LEVEL=lpm_top REVISION=$(call folder_revision,$*_eco) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(BUILD_ROOT) \
	  PICTURE_DEF=$(abspath $<) PICTURE_REPORT=$(abspath $(word 2,$^)) PICTURE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -no_splash flow/eco_picture.tcl \
	  > $(BUILD)/$*_eco/final/eco_picture.log 2>&1 \
	  || { tail -5 $(BUILD)/$*_eco/final/eco_picture.log; exit 1; }

$(BUILD)/%/eco_patch/eco_report.txt: $(BUILD)/%/eco_patch/lpm_top.odb
	@test -f $@

# Both ECO tops against each other, as the released revisions are compared
.PHONY: revision-check-eco
revision-check-eco: route-lpm_top_eco route-lpm_top_short_eco
	@mkdir -p $(BUILD)/lpm_top_short_eco/checks
	@$(call compare_revisions,$(BUILD)/lpm_top_eco/final/lpm_top.def,$(BUILD)/lpm_top_short_eco/final/lpm_top.def,$(BUILD)/lpm_top_short_eco/checks/revisions_final.txt,--require-straps)

# Four-state run of each ECO top on the patched RTL and macro models
# The patched macro model reads the testbench's fault package, which stays idle here.
ECO_SIM_SOURCES = $(ECO_SRC)/tb/lpm_fault_pkg.sv $(addprefix $(ECO_SRC)/,$(SIM_RTL) $(SIM_MACROS))
$(foreach folder,$(ECO_FOLDERS),$(eval XPROP_SOURCES_$(folder) = $$(ECO_SIM_SOURCES)))
$(foreach folder,$(ECO_FOLDERS),$(eval xprop-sim-$(folder): eco-source))

# The 1.1 ECO must refuse a 1.2 database before it changes anything: here the update
# partition, with its spare groups and revision ties
ECO_REFUSE_DB ?= $(BUILD)/lpm_update_spare/final/lpm_update.odb
ECO_REFUSE_DIR := $(ECO_BUILD)/refuse
.PHONY: eco-refuse-check
eco-refuse-check: $(ECO_REFUSE_DB)
	@rm -rf $(ECO_REFUSE_DIR) && mkdir -p $(ECO_REFUSE_DIR)
	@echo "eco refuse check: flow/eco_patch.tcl on $<"
	@cd $(ECO_REFUSE_DIR) && LEVEL=lpm_update PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(BUILD_ROOT) \
	  SDC_FILE=$(abspath $(SDC_lpm_update)) STAGE_IN=$(abspath $<) STAGE_DIR=$(abspath $(ECO_REFUSE_DIR)) LAYOUT_THREADS=1 \
	  $(LAYOUT_EXE) -exit -no_splash -threads 1 $(abspath flow/eco_patch.tcl) > refuse.log 2>&1; \
	  status=$$?; grep 'eco_patch: refused' refuse.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'eco_patch: refused' refuse.log || ls *.odb *.def > /dev/null 2>&1; then \
	    tail -3 refuse.log; echo "eco refuse check: the ECO did not refuse the database"; exit 1; fi
	@echo "eco refuse check: the ECO refused the database as expected"
