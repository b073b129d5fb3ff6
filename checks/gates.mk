# ------------------------------------------------------------------------------
# gates.mk   CI gates on each routed level
# ------------------------------------------------------------------------------

GATES_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ------------------------------------------------------------------------------
# Routed levels
# ------------------------------------------------------------------------------

# The log keeps the whole output, and only the results are shown.
ROUTED_CHECK_DIR ?= $(BUILD)/checks_gates

routed_check_log = $(ROUTED_CHECK_DIR)/routed_$(1).log

.PHONY: check-routed $(addprefix check-routed-,$(LEVELS))
check-routed: $(addprefix check-routed-,$(LEVELS))

$(addprefix check-routed-,$(LEVELS)): check-routed-%: $(BUILD)/%/5_eco.odb
	@mkdir -p $(ROUTED_CHECK_DIR)
	@echo "routed check of $*"
	@if FLOW=$(FLOW) ROUTED_CHECK_DIR=$(ROUTED_CHECK_DIR) $(call pnr_run,$*,$(GATES_DIR)/check_routed.tcl,$(call routed_check_log,$*)) > /dev/null; \
	  then status=0; else status=1; fi; \
	  grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$' $(call routed_check_log,$*) \
	    || tail -n 20 $(call routed_check_log,$*); \
	  exit $$status

ci-flow: check-routed
