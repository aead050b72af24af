# Idle power check with Poppy and laypnr

POPPY ?= poppy
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_WORK = $(BUILD_ROOT)/work_power
POWER_LEVELS := lpm_class lpm_update lpm_top
POWER_THREADS := 4
POWER_TIMEOUT := 900
POWER_SEED := 1
POWER_CASE := tests/cases/idle_power_open_gates.sv

# Speed grade of a top folder, empty at 1.0 GHz
# A grade's tops run the bench and macro models of the grade's own sources, at the grade's
# core period, and their power is taken under the grade's constraints.
power_grade = $(if $(filter $(1),$(GRADE_TOP_FOLDERS)),$(GRADE))
power_manifest = $(if $(call power_grade,$(1)),$(GRADE_BUILD)/design.json,design.json)
power_period = $(if $(call power_grade,$(1)),$(GRADE_PERIOD_NS))
power_constraints = $(if $(call power_grade,$(1)),lpm_top_$(call power_grade,$(1)).func.sdc)

# Bench, packages and macro models, as the design description of a top folder names them
# $(1) expression of the description, $(2) top folder
power_design = $(shell python3 -c 'import json; design = json.load(open("$(call power_manifest,$(2))")); print($(1))')
power_packages = $(call power_design," ".join(name for name in design["files"] if name.endswith("_pkg.sv")),$(1))
power_bench_files = $(call power_design," ".join(design["bench"]["files"]),$(1))
power_bench_includes = $(call power_design," ".join(design["bench"]["inc"]),$(1))
power_bench_top = $(call power_design,design["bench"]["top"],$(1))
power_timescale = $(call power_design,design["bench"]["timescale"],$(1))
POWER_MACROS := $(wildcard macros/*.sv)
power_macros = $(if $(call power_grade,$(1)),$(wildcard $(METAL_SRC)/macros/*.sv),$(POWER_MACROS))

# Gate-level run of the workload
# The bench comes ahead of the cell models, whose own time scale would otherwise carry over
# to it and change the simulator's time step. Flops start from random values, as in silicon,
# so that registers without a reset do not stay unknown.
# $(1) log, $(2) damaged case, $(3) extra arguments, $(4) top folder
define power_sim
timeout $(POWER_TIMEOUT) $(POPPY) sim $(abspath $(call power_bench_files,$(4)) tests/power/power_window.sv $(2)) -f files.f \
  $(addprefix -I ,$(abspath $(call power_bench_includes,$(4)))) --top $(call power_bench_top,$(4)) --top power_window \
  $(if $(2),--top $(basename $(notdir $(2)))) --timescale $(call power_timescale,$(4)) -nospecify \
  -initreg random:$(POWER_SEED) --seed $(POWER_SEED) --threads $(POWER_THREADS) +test=workload$(if $(call power_period,$(4)), +period_ns=$(call power_period,$(4))) $(3) > $(1) 2>&1
endef

# Show the load window's lookups, and fail unless the rate is that of the grade's period
# The bench's 1 ps step rounds the half period, so a 0.909 ns period runs at 0.910 ns and
# seven lookups in eight cycles give 961.538 M/s.
# $(1) top folder
define power_rate_check
lookups=$$(grep -o '[0-9]* lookups accepted in [0-9]* cycles' window.log | tail -1); \
rate=$$(figure lookup_mps); \
expected=$$(awk -v period=$(call power_period,$(1)) 'BEGIN {printf "%.3f", 875 / (2 * int(period * 500 + 0.5) / 1000)}'); \
echo "idle-power: workload at $(call power_period,$(1)) ns, $$lookups, $$rate M/s ($$expected M/s expected)"; \
[ -n "$$lookups" ] && [ "$$rate" = "$$expected" ] || fail "the workload ran at $$rate M/s, not at the $(call power_period,$(1)) ns period";
endef

# Final views of a level without their suffix, the top's from the revision's folder
# $(1) level, $(2) revision's folder
power_views = $(call folder_root,$(2))/$(if $(filter lpm_top,$(1)),$(2),$(1))/final/$(1)

# Simulate both windows and measure them
# Each run copies the netlists and cell models into a work folder of its own, so that two
# runs can go side by side.
# $(1) output folder, $(2) damaged case, $(3) revision's folder, $(4) work folder
define power_command
set -o pipefail; \
fail() { echo "idle-power: FAIL, $$1"; printf 'result FAIL\nfail %s\n' "$$1" > summary.txt; exit 1; }; \
mkdir -p $(1) $(4)/netlist $(4)/cells && cd $(1) || exit 1; \
rm -f files.f *.log *.saif *.txt *.rpt *.progress; start=$$(date +%s); \
echo "idle-power: final views of $(3) and its partitions"; \
for views in $(foreach level,$(POWER_LEVELS),$(call power_views,$(level),$(3))); do \
  level=$$(basename $$views); \
  for view in $$views.v $$views.spef; do \
    test -f $$view || fail "$$view is missing"; \
  done; \
  grep -vE '^ *(FILLER|TAPCELL|DECAP)\w* +\S+ +\(\);$$' $$views.v \
    > $(4)/netlist/$$level.v || fail "could not copy the $$level netlist"; \
done; \
for vt in R L SL; do \
  for model in $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(4)/cells/$$(basename $$model | sed "s/RVT/$${vt}VT/"); \
  done; \
done; \
printf '%s\n' $(4)/cells/*.v $(abspath $(call power_packages,$(3)) $(call power_macros,$(3))) \
  $(foreach level,$(POWER_LEVELS),$(4)/netlist/$(level).v) > files.f; \
echo "idle-power: gate-level workload, windows from the bench"; \
$(call power_sim,window.log,$(2),,$(3)) || fail "the gate-level workload run failed, see window.log"; \
grep -q '^BENCH PASS' window.log || fail "the gate-level workload did not pass, see window.log"; \
figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name {print $$3}' window.log; }; \
$(if $(call power_period,$(3)),$(call power_rate_check,$(3)) )load_start=$$(figure load_start_ns); load_end=$$(figure load_end_ns); \
idle_start=$$(figure idle_start_ns); idle_end=$$(figure idle_end_ns); \
for value in "$$load_start" "$$load_end" "$$idle_start" "$$idle_end"; do \
  [[ "$$value" =~ ^[0-9]+(\.[0-9]+)?$$ ]] || fail "the bench printed no window figures"; \
done; \
echo "idle-power: load window $$load_start to $$load_end ns, idle window $$idle_start to $$idle_end ns"; \
for window in load idle; do \
  if [ $$window = load ]; then from=$$load_start; to=$$load_end; else from=$$idle_start; to=$$idle_end; fi; \
  ticks=$$(awk -v ns=$$from 'BEGIN {printf "%.0f", ns * 1000}'); \
  echo "idle-power: $$window window activity"; \
  window_start=$$(date +%s); \
  $(call power_sim,$$window.log,$(2),--activity $$window.saif \
    --activity-scope $(call power_bench_top,$(3)).dut --activity-from $$ticks \
    +power_window_start_ns=$$from +power_window_end_ns=$$to,$(3)) || fail "the $$window window run failed, see $$window.log"; \
  grep -q "^power: window ends at $$to ns" $$window.log || fail "the $$window window run stopped early, see $$window.log"; \
  grep -q '^BENCH FAIL' $$window.log && fail "the bench failed in the $$window window run, see $$window.log"; \
  grep '^\[' $$window.log > $$window.progress; \
  grep '^\[' window.log | head -n $$(wc -l < $$window.progress) | cmp -s - $$window.progress \
    || fail "the $$window window run left the path of the workload run"; \
  echo "idle-power: $$window window simulated in $$(( $$(date +%s) - window_start )) s"; \
done; \
echo "idle-power: power at the typical corner"; \
$(if $(call power_constraints,$(3)),POWER_CONSTRAINTS=$(call power_constraints,$(3)) )PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(call folder_root,$(3)) CONSTRAINTS_DIR=$(abspath constraints) POWER_REPORT_DIR=. POWER_TOP_FOLDER=$(3) \
  POWER_SCOPE=$(call power_bench_top,$(3))/dut POWER_LOAD_ACTIVITY=load.saif POWER_IDLE_ACTIVITY=idle.saif \
  POWER_LOAD_NS=$$(awk "BEGIN {print $$load_end - $$load_start}") POWER_IDLE_NS=$$(awk "BEGIN {print $$idle_end - $$idle_start}") \
  LAYOUT_THREADS=$(POWER_THREADS) $(LAYOUT_EXE) -exit -no_splash -threads $(POWER_THREADS) $(abspath flow/idle_power.tcl) > power.log 2>&1; \
status=$$?; grep '^idle_power: .*\(window\|power\|PASS\|FAIL\)' power.log; \
test -f summary.txt || fail "the power script wrote no summary, see power.log"; \
$(if $(call power_period,$(3)),echo "workload $$lookups at $(call power_period,$(3)) ns: $$rate M/s" >> summary.txt; )echo "seconds $$(( $$(date +%s) - start ))" >> summary.txt; \
exit $$status
endef

# One target for each revision of the top
# $(1) revision's folder
define idle_power_target
.PHONY: idle-power-$(1)
idle-power-$(1):
	@$$(call power_command,$(BUILD)/$(1)/checks/idle_power,,$(1),$(POWER_WORK)/$(1))
endef

$(foreach folder,$(TOP_FOLDERS),$(eval $(call idle_power_target,$(folder))))

.PHONY: idle-power idle-power-damaged
idle-power: $(addprefix idle-power-,$(TOP_FOLDERS))

# The check must fail when the partitions' root clock gates never close
POWER_DAMAGE_DIR := $(BUILD)/lpm_top/checks/idle_power/damaged
idle-power-damaged:
	@if ( $(call power_command,$(POWER_DAMAGE_DIR),$(POWER_CASE),lpm_top,$(POWER_WORK)/lpm_top_damaged) ); then \
	  echo "idle-power passed the damaged case"; exit 1; fi
	@grep -q '^power case: root clock gates' $(POWER_DAMAGE_DIR)/idle.log \
	  || { echo "idle-power did not apply the damaged case"; exit 1; }
	@grep -q '^fail idle ratio .* over ' $(POWER_DAMAGE_DIR)/summary.txt \
	  || { echo "idle-power failed the damaged case for another reason:"; grep '^fail' $(POWER_DAMAGE_DIR)/summary.txt; exit 1; }
	@echo "idle-power failed the damaged case as expected: $$(grep '^fail' $(POWER_DAMAGE_DIR)/summary.txt | cut -c6-)"
