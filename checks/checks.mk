# ------------------------------------------------------------------------------
# checks.mk   Floorplan and scan check of placed levels
# ------------------------------------------------------------------------------

CHECKS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# base or final, for the utilization and chain length targets
REVISION ?= base

# ------------------------------------------------------------------------------
# Floorplan and scan
# ------------------------------------------------------------------------------

# The log keeps the whole output, and only the results are shown.
floorplan_check_log = $(BUILD)/checks/floorplan_$(1).log

.PHONY: check-floorplan $(addprefix check-floorplan-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: $(BUILD)/%/2_place.odb
	@mkdir -p $(BUILD)/checks
	@echo "floorplan check of $*"
	@if FLOW=$(FLOW) REVISION=$(REVISION) \
	    $(call pnr_run,$*,$(CHECKS_DIR)/check_floorplan.tcl,$(call floorplan_check_log,$*)) > /dev/null; \
	  then status=0; else status=1; fi; \
	  grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$' $(call floorplan_check_log,$*) \
	    || tail -n 20 $(call floorplan_check_log,$*); \
	  exit $$status

ci-flow: check-floorplan

# ------------------------------------------------------------------------------
# Hold buffers by boundary
# ------------------------------------------------------------------------------

# A report, not a check: the hold buffers of each routed level counted by the
# class of the end whose path they pad, with the stage that put them in and
# the slack at FF that those ends keep.
hold_cells_log = $(BUILD)/checks/hold_cells_$(1)_$(or $(HOLD_CORNER),ff).log

.PHONY: report-hold-cells $(addprefix report-hold-cells-,$(LEVELS))
report-hold-cells: $(addprefix report-hold-cells-,$(LEVELS))

$(addprefix report-hold-cells-,$(LEVELS)): report-hold-cells-%: $(BUILD)/%/6_final.odb
	@mkdir -p $(BUILD)/checks
	@HOLD_CORNER=$(or $(HOLD_CORNER),ff) $(call pnr_run,$*,$(CHECKS_DIR)/hold_cells.tcl,$(call hold_cells_log,$*)) > /dev/null
	@sed -n '/^hold buffers of/,$$p' $(call hold_cells_log,$*)

# ------------------------------------------------------------------------------
# Macro placement of the final revision
# ------------------------------------------------------------------------------

# The final revision keeps the base's macros where they stand: the SRAMs in
# the slice and the partitions at the top. The broken trial moves one SRAM
# by one row in a copy and is expected to fail.
BASE_BUILD := build
frozen_macros_slice   := fakeram7_*
frozen_macros_courser := courser_aligner courser_slice
macro_placement = python3 $(CHECKS_DIR)/macro_placement.py $(BASE_BUILD)/$(1)/6_final.def $(2) $(frozen_macros_$(1))

.PHONY: check-macro-placement check-macro-placement-broken
check-macro-placement: $(BUILD)/slice/6_final.def $(BUILD)/courser/6_final.def
	@failed=0; \
	$(foreach level,slice courser,echo "macro placement of $(level)"; \
	  $(call macro_placement,$(level),$(BUILD)/$(level)/6_final.def) || failed=1;) \
	exit $$failed

check-macro-placement-broken: $(BUILD)/slice/6_final.def
	@mkdir -p $(BUILD)/checks
	@perl -pe '$$moved += s/(fakeram7_64x256 \+ FIXED \( \d+ )(\d+)/$$1 . ($$2 + 1080)/e unless $$moved' \
	  $(BUILD)/slice/6_final.def > $(BUILD)/checks/macro_moved.def
	@echo "macro placement of a slice with one SRAM moved, expected to fail"
	@$(call macro_placement,slice,$(BUILD)/checks/macro_moved.def)

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

# A report, not a check: the ten worst setup paths of each routed level.
worst_paths_log = $(BUILD)/checks/worst_paths_$(1).log

.PHONY: report-worst-paths $(addprefix report-worst-paths-,$(LEVELS))
report-worst-paths: $(addprefix report-worst-paths-,$(LEVELS))

$(addprefix report-worst-paths-,$(LEVELS)): report-worst-paths-%: $(BUILD)/%/5_eco.odb
	@mkdir -p $(BUILD)/checks
	@$(call pnr_run,$*,$(CHECKS_DIR)/worst_paths.tcl,$(call worst_paths_log,$*)) > /dev/null
	@sed -n '/^worst setup paths of/,$$p' $(call worst_paths_log,$*)
