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
# port whose path they pad.
hold_cells_log = $(BUILD)/checks/hold_cells_$(1).log

.PHONY: report-hold-cells $(addprefix report-hold-cells-,$(LEVELS))
report-hold-cells: $(addprefix report-hold-cells-,$(LEVELS))

$(addprefix report-hold-cells-,$(LEVELS)): report-hold-cells-%: $(BUILD)/%/5_eco.odb
	@mkdir -p $(BUILD)/checks
	@$(call pnr_run,$*,$(CHECKS_DIR)/hold_cells.tcl,$(call hold_cells_log,$*)) > /dev/null
	@sed -n '/^hold buffers of/,$$p' $(call hold_cells_log,$*)
