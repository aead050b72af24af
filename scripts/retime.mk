# Re-timing of the 1.3 layouts at the 1.1 GHz speed grade

# The file may be read twice, once from the Makefile and once by the sessions' own make.
ifndef RETIME_MK
RETIME_MK := $(lastword $(MAKEFILE_LIST))

RETIME_GRADE := $(GRADE)
RETIME_DIR := $(BUILD)/retime_$(RETIME_GRADE)
RETIME_VIEWS ?= signoff
RETIME_FOLDERS := lpm_class_spare lpm_update_metal lpm_top_metal lpm_top_short_metal
RETIME_TOPS := lpm_top_metal lpm_top_short_metal
RETIME_MODES := func shift
RETIME_CORNERS := ss ff
RETIME_THREADS := 4
RETIME_JOBS := 3

# Level of a released folder, and the parasitics' name of a corner
retime_level = $(firstword $(filter $(LEVELS),$(patsubst %_spare,%,$(patsubst %_metal,%,$(1)))) lpm_top)
retime_corner_ss := SS
retime_corner_ff := FF

# Views of a folder at a corner: sign-off's export and extraction, or the flow's final database
# $(1) folder, $(2) corner
retime_views_signoff = RETIME_NETLIST=$(abspath $(BUILD)/signoff/$(1)/layout/final.v) \
  RETIME_SPEF=$(abspath $(BUILD)/signoff/$(1)/parasitics/$(retime_corner_$(2)).spef)
retime_views_flow = RETIME_DB=$(abspath $(BUILD)/$(1)/final/$(call retime_level,$(1)).odb) \
  RETIME_SPEF=$(abspath $(BUILD)/$(1)/final/$(call retime_level,$(1)).spef)

# Run the class timing of one folder
# $(1) folder, $(2) mode, $(3) corner, $(4) output folder, $(5) constraints
define run_retime
	@mkdir -p $(4)
	@rm -f $(4)/summary.txt
	@cd $(4) && RETIME_LEVEL=$(call retime_level,$(1)) RETIME_NAME=$(1) RETIME_MODE=$(2) RETIME_CORNER=$(3) \
	  RETIME_SDC=$(abspath $(5)) RETIME_REPORT_DIR=. $(call retime_views_$(RETIME_VIEWS),$(1),$(3)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(call folder_root,$(1)) LAYOUT_THREADS=$(RETIME_THREADS) \
	  $(LAYOUT_EXE) -exit -no_splash -threads $(RETIME_THREADS) $(abspath flow/retime.tcl) > retime.log 2>&1; \
	  status=$$?; grep -E '^retime: ((setup|hold) all |.* -[0-9.]+ ps|.*matches no|FAIL|done)' retime.log; (exit $$status)
endef

# One session of a folder, mode and corner, with the grade's constraints or those of 1.3
# $(1) folder, $(2) mode, $(3) corner
define retime_session
.PHONY: retime-$(RETIME_GRADE)-$(1)-$(2)-$(3) retime-$(RETIME_GRADE)-reference-$(1)-$(2)-$(3)
retime-$(RETIME_GRADE)-$(1)-$(2)-$(3):
	$$(call run_retime,$(1),$(2),$(3),$(RETIME_DIR)/$(1)_$(2)_$(3),constraints/$(call retime_level,$(1))_$(RETIME_GRADE).$(2).sdc)

retime-$(RETIME_GRADE)-reference-$(1)-$(2)-$(3):
	$$(call run_retime,$(1),$(2),$(3),$(RETIME_DIR)/reference/$(1)_$(2)_$(3),constraints/$(call retime_level,$(1)).$(2).sdc)
endef

# Flat timing of one top at the grade, on the 1.3 sign-off exports
# A setup miss is a result here, so the session fails only when the script stops before its
# verdict.
# $(1) folder, $(2) mode, $(3) corner
define retime_flat_session
.PHONY: retime-$(RETIME_GRADE)-flat-$(1)-$(2)-$(3)
retime-$(RETIME_GRADE)-flat-$(1)-$(2)-$(3): export FLAT_GRADE := $(RETIME_GRADE)
retime-$(RETIME_GRADE)-flat-$(1)-$(2)-$(3):
	@rm -f $(RETIME_DIR)/flat_$(1)_$(2)_$(3)/summary.txt
	$$(call run_flat_timing,$(RETIME_DIR)/flat_$(1)_$(2)_$(3),$(2),$(3),signoff,,$(1)) || true
	@grep -q '^flat_timing: \(PASS\|FAIL\) $(1) $(2) $(3)' $(RETIME_DIR)/flat_$(1)_$(2)_$(3)/flat.log \
	  && grep -q '^grade $(RETIME_GRADE)$$$$' $(RETIME_DIR)/flat_$(1)_$(2)_$(3)/summary.txt \
	  || { echo "retime: flat timing of $(1) $(2) $(3) did not finish"; exit 1; }
endef

$(foreach folder,$(RETIME_FOLDERS),$(foreach mode,$(RETIME_MODES),$(foreach corner,$(RETIME_CORNERS),\
  $(eval $(call retime_session,$(folder),$(mode),$(corner))))))
$(foreach folder,$(RETIME_TOPS),$(foreach mode,$(RETIME_MODES),$(foreach corner,$(RETIME_CORNERS),\
  $(eval $(call retime_flat_session,$(folder),$(mode),$(corner))))))

RETIME_SESSIONS := $(foreach folder,$(RETIME_FOLDERS),$(foreach mode,$(RETIME_MODES),$(foreach corner,$(RETIME_CORNERS),\
  retime-$(RETIME_GRADE)-$(folder)-$(mode)-$(corner))))
RETIME_REFERENCE_SESSIONS := $(foreach folder,$(RETIME_FOLDERS),$(foreach corner,$(RETIME_CORNERS),\
  retime-$(RETIME_GRADE)-reference-$(folder)-func-$(corner)))
RETIME_FLAT_SESSIONS := $(foreach folder,$(RETIME_TOPS),$(foreach mode,$(RETIME_MODES),$(foreach corner,$(RETIME_CORNERS),\
  retime-$(RETIME_GRADE)-flat-$(folder)-$(mode)-$(corner))))

# Run sessions three at a time, in a make of their own, so that the limit holds whatever -j
# the caller gives
retime_batch = $(MAKE) --no-print-directory -k -O -j $(RETIME_JOBS) -f $(firstword $(MAKEFILE_LIST)) -f $(RETIME_MK) $(1)

# Every session, then the tables of all classes and flat runs
.PHONY: retime-$(RETIME_GRADE) retime-$(RETIME_GRADE)-damaged
retime-$(RETIME_GRADE):
	@mkdir -p $(RETIME_DIR)
	@start=$$(date +%s); status=0; \
	$(call retime_batch,$(RETIME_SESSIONS) $(RETIME_FLAT_SESSIONS)) || status=1; \
	{ echo "# level mode corner check class worst_slack_ps endpoints_failing"; \
	  for session in $(foreach folder,$(RETIME_FOLDERS),$(foreach mode,$(RETIME_MODES),$(foreach corner,$(RETIME_CORNERS),$(folder)_$(mode)_$(corner)))); do \
	    grep -v '^#' $(RETIME_DIR)/$$session/summary.txt 2>/dev/null || { echo "$$session no summary"; status=1; }; \
	  done; } > $(RETIME_DIR)/classes.txt; \
	{ echo "# top mode corner setup_wns_ps setup_violations hold_wns_ps hold_violations"; \
	  for session in $(foreach folder,$(RETIME_TOPS),$(foreach mode,$(RETIME_MODES),$(foreach corner,$(RETIME_CORNERS),$(folder)_$(mode)_$(corner)))); do \
	    awk '{value[$$1] = $$2} END {print value["top"], value["mode"], value["corner"], value["setup_wns_ps"], \
	      value["setup_violations"], value["hold_wns_ps"], value["hold_violations"]}' $(RETIME_DIR)/flat_$$session/summary.txt \
	      2>/dev/null || { echo "$$session no summary"; status=1; }; \
	  done; } > $(RETIME_DIR)/flat.txt; \
	echo "$$(( $$(date +%s) - start )) s" > $(RETIME_DIR)/runtime.txt; \
	echo "retime: classes in $(RETIME_DIR)/classes.txt, flat timing in $(RETIME_DIR)/flat.txt, $$(cat $(RETIME_DIR)/runtime.txt)"; \
	if [ $$status -ne 0 ]; then echo "retime: FAIL, a session did not finish"; fi; \
	exit $$status

# The same sessions with the committed constraints of 1.3, to compare with sign-off's figures
.PHONY: retime-$(RETIME_GRADE)-reference
retime-$(RETIME_GRADE)-reference:
	@$(call retime_batch,$(RETIME_REFERENCE_SESSIONS))

# The class timing must fail when a class matches no path
# The damaged constraints make every path from the read registers false, which empties the
# correction class.
retime-$(RETIME_GRADE)-damaged:
	@mkdir -p $(RETIME_DIR)/damaged
	@{ cat constraints/lpm_class_$(RETIME_GRADE).func.sdc; \
	   echo 'set_false_path -from [get_cells g_way*.u_way.read_code*]'; } > $(RETIME_DIR)/damaged/damaged.sdc
	$(call run_retime,lpm_class_spare,func,ss,$(RETIME_DIR)/damaged,$(RETIME_DIR)/damaged/damaged.sdc) \
	  && { echo "retime: the damaged case passed"; exit 1; } || true
	@grep -q '^lpm_class_spare func ss setup correction unmatched unmatched$$' $(RETIME_DIR)/damaged/summary.txt \
	  || { echo "retime: the damaged case did not report the empty class"; exit 1; }
	@echo "retime: the damaged case failed as expected"

endif
