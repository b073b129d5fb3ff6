# ------------------------------------------------------------------------------
# timing.mk   Flat timing of the top with its partitions
# ------------------------------------------------------------------------------

TIMING_CHECKS_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TIMING_CHECKS_BUILD := $(BUILD)/checks_timing

# Sessions as MODE:CORNER. Setup is judged at SS and hold at FF.
FLAT_RUNS ?= func:ss func:ff shift:ss shift:ff

# The levels' own figures come from the flow's final timing reports (flow)
# or from sign-off's report of each level (signoff).
FLAT_REFERENCE   ?= flow
FLAT_SIGNOFF_DIR ?= $(BUILD)/signoff

# Drivers with loads that may lack parasitics
FLAT_UNANNOTATED_LIMIT ?= 10

flat_timing_log = $(TIMING_CHECKS_BUILD)/flat_$(subst :,_,$(1)).log

# flat_timing_run MODE:CORNER, LOG, EXTRA SETTINGS
flat_timing_run = MODE=$(word 1,$(subst :, ,$(1))) CORNER=$(word 2,$(subst :, ,$(1))) \
  FLAT_REPORT_DIR=$(TIMING_CHECKS_BUILD) FLAT_REFERENCE=$(FLAT_REFERENCE) \
  FLAT_SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) $(3) \
  $(PNR) -log $(2) $(TIMING_CHECKS_DIR)/flat_timing.tcl > /dev/null

# The log keeps the whole output, and only the summary line is shown. A run
# that stops without one shows the log's tail and fails.
# flat_timing_show MODE:CORNER, LOG
flat_timing_show = grep -E '^(PASS|FAIL) flat ' $(2) || { tail -n 20 $(2); echo "FAIL flat $(subst :, ,$(1)) stopped"; }

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

.PHONY: check-flat-timing
check-flat-timing:
	@mkdir -p $(TIMING_CHECKS_BUILD)
	@failed=0; \
	$(foreach run,$(FLAT_RUNS), \
	  $(call flat_timing_run,$(run),$(call flat_timing_log,$(run))) || failed=1; \
	  $(call flat_timing_show,$(run),$(call flat_timing_log,$(run))) || failed=1;) \
	exit $$failed

# ------------------------------------------------------------------------------
# Broken input
# ------------------------------------------------------------------------------

# The slice netlist loses the connection of its first load on chain_req_in[0],
# and the list of open items gains a flat-timing row, so that only the broken
# connection can fail the run. It is expected to fail on the endpoint that
# the open input leaves without a constraint.
FLAT_BROKEN := $(TIMING_CHECKS_BUILD)/broken

.PHONY: check-flat-timing-broken
check-flat-timing-broken:
	@rm -rf $(FLAT_BROKEN)
	@mkdir -p $(FLAT_BROKEN)/views/aligner $(FLAT_BROKEN)/views/slice $(FLAT_BROKEN)/views/courser
	@for level in aligner slice courser; do \
	  ln -s $(abspath $(BUILD))/$$level/6_final.spef $(FLAT_BROKEN)/views/$$level/6_final.spef; \
	done
	@ln -s $(abspath $(BUILD))/aligner/6_final.v $(FLAT_BROKEN)/views/aligner/6_final.v
	@ln -s $(abspath $(BUILD))/courser/6_final.v $(FLAT_BROKEN)/views/courser/6_final.v
	@perl -pe '$$cut += s/\(chain_req_in\[0\]\)/()/ unless $$cut' $(BUILD)/slice/6_final.v > $(FLAT_BROKEN)/views/slice/6_final.v
	@cmp -s $(BUILD)/slice/6_final.v $(FLAT_BROKEN)/views/slice/6_final.v \
	  && { echo "no load on chain_req_in[0] to cut in $(BUILD)/slice/6_final.v"; exit 1; } || true
	@{ cat signoff/pending; echo "flat-timing  broken input trial"; } > $(FLAT_BROKEN)/pending
	@echo "flat timing on a slice netlist with one connection cut, expected to fail"
	@if $(call flat_timing_run,func:ss,$(FLAT_BROKEN)/flat_func_ss.log,FLAT_VIEWS=$(FLAT_BROKEN)/views PENDING=$(FLAT_BROKEN)/pending FLAT_REPORT_DIR=$(FLAT_BROKEN)); \
	  then status=0; else status=1; fi; \
	  $(call flat_timing_show,func:ss,$(FLAT_BROKEN)/flat_func_ss.log); \
	  exit $$status
