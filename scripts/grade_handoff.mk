# Hand-off of release 2.0: the partitions' views and the spare table of every level

GRADE_HANDOFF_FOLDERS := $(GRADE_PARTITION_FOLDERS) $(GRADE_TOP_FOLDERS)
grade_level = $(if $(filter lpm_top%,$(1)),lpm_top,$(patsubst %_$(GRADE),%,$(1)))

# Views of each 2.0 partition that the 2.0 tops read
GRADE_HANDOFF_PARTITION_FILES = $(foreach part,$(PARTITIONS_lpm_top),$(addprefix $(HANDOFF_DIR)/$(part)_$(GRADE)/,$(part).lef \
  $(foreach corner,$(VIEW_CORNERS),$(part)_$(corner).lib) $(part).gds $(part).v))

# $(1) partition
define grade_handoff_partition
$(HANDOFF_DIR)/$(1)_$(GRADE)/$(1).lef: $(BUILD)/$(1)_$(GRADE)/abstract/$(1).lef
	@mkdir -p $$(@D) && cp $$< $$@

$(foreach corner,$(VIEW_CORNERS),
$(HANDOFF_DIR)/$(1)_$(GRADE)/$(1)_$(corner).lib: $(BUILD)/$(1)_$(GRADE)/abstract/$(1)_$(corner).lib
	@mkdir -p $$(@D) && cp $$< $$@
)

$(HANDOFF_DIR)/$(1)_$(GRADE)/$(1).gds: $(BUILD)/$(1)_$(GRADE)/final/$(1).gds
	@mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_DIR)/$(1)_$(GRADE)/$(1).v: $(BUILD)/$(1)_$(GRADE)/final/$(1).v
	@mkdir -p $$(@D) && cp $$< $$@
endef

$(foreach part,$(PARTITIONS_lpm_top),$(eval $(call grade_handoff_partition,$(part))))

# Spare table of each 2.0 level, from its routed DEF
# No change has used a spare of the grade yet, so the tables have no column of users.
# $(1) folder
define grade_spare_table
$(HANDOFF_DIR)/$(1)/spares.csv: $(BUILD)/$(1)/final/$(call grade_level,$(1)).def scripts/spare_table.py
	@mkdir -p $$(@D)
	@python3 scripts/spare_table.py $$< --out $$@
endef

$(foreach folder,$(GRADE_HANDOFF_FOLDERS),$(eval $(call grade_spare_table,$(folder))))

.PHONY: handoff-grade handoff-grade-views
handoff-grade: $(GRADE_HANDOFF_PARTITION_FILES) $(foreach folder,$(GRADE_HANDOFF_FOLDERS),$(HANDOFF_DIR)/$(folder)/spares.csv)
	@for folder in $(GRADE_PARTITION_FOLDERS); do \
	  echo "handoff: $(HANDOFF_DIR)/$$folder"; \
	  ls -l $(HANDOFF_DIR)/$$folder | awk 'NR > 1 {printf "  %-24s %12d bytes\n", $$9, $$5}'; \
	done

# Copy the 2.0 spare tables into views/ for a commit
handoff-grade-views: $(foreach folder,$(GRADE_HANDOFF_FOLDERS),$(HANDOFF_DIR)/$(folder)/spares.csv)
	@for folder in $(GRADE_HANDOFF_FOLDERS); do \
	  mkdir -p views/$$folder; \
	  if cmp -s $(HANDOFF_DIR)/$$folder/spares.csv views/$$folder/spares.csv; then echo "views: $$folder/spares.csv unchanged"; \
	  else cp $(HANDOFF_DIR)/$$folder/spares.csv views/$$folder/spares.csv; echo "views: $$folder/spares.csv updated"; fi; \
	done
