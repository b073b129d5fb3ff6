# ------------------------------------------------------------------------------
# targets.mk   Design targets on the final layouts
# ------------------------------------------------------------------------------

TARGETS_CHECKS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TARGETS_BUILD      ?= $(BUILD)/checks_targets

# Sign-off reports that give each level's static IR drop. A run with another
# output folder is named by its own variable, such as
# TARGETS_REPORT_aligner=build/signoff/aligner_whole1/report.json.
TARGETS_SIGNOFF_DIR    ?= $(BUILD)/signoff
TARGETS_REPORT_aligner ?= $(TARGETS_SIGNOFF_DIR)/aligner/report.json
TARGETS_REPORT_slice   ?= $(TARGETS_SIGNOFF_DIR)/slice/report.json
TARGETS_REPORT_courser ?= $(TARGETS_SIGNOFF_DIR)/courser/report.json

# Sessions of each level. The top's clock pins are timed at one corner per
# session.
targets_sessions_aligner := layout
targets_sessions_slice   := layout
targets_sessions_courser := layout ss ff

# The name that each level's sign-off report must carry: a level that the
# revision signs off with a configuration of its own (slice_final) has a
# report named slice-final, and the final revision's aligner is the base's.
targets_report_name = $(if $(filter $(1)_final,$(signoff_configs)),$(1)-final,$(1))

# targets_run LEVEL, SESSION, LOG FOLDER, EXTRA SETTINGS
targets_run = FLOW=$(FLOW) TARGETS_CORNER=$(filter-out layout,$(2)) TARGETS_REPORT_DIR=$(3) \
  $(foreach level,$(LEVELS),SIGNOFF_REPORT_$(level)=$(TARGETS_REPORT_$(level)) \
    SIGNOFF_NAME_$(level)=$(call targets_report_name,$(level))) $(4) \
  $(call pnr_run,$(1),$(TARGETS_CHECKS_DIR)/check_targets.tcl,$(3)/$(1)_$(2).log) > /dev/null

# The log keeps the whole output, and only the results are shown. A run
# that stops without a summary shows the log's tail and fails.
# targets_show LEVEL, SESSION, LOG FOLDER
targets_show = grep -E '^(PASS|FAIL|NOTE) |^[0-9]+ passed, [0-9]+ failed$$' $(3)/$(1)_$(2).log \
  || { tail -n 20 $(3)/$(1)_$(2).log; echo "FAIL $(1) $(2) stopped"; false; }

# targets_level LEVEL, LOG FOLDER, EXTRA SETTINGS
targets_level = $(foreach session,$(targets_sessions_$(1)), \
  echo "target check of $(1), $(session)"; \
  $(call targets_run,$(1),$(session),$(2),$(3)) || failed=1; \
  $(call targets_show,$(1),$(session),$(2)) || failed=1;)

# ------------------------------------------------------------------------------
# Final layouts
# ------------------------------------------------------------------------------

# The final databases are no prerequisites, so that a check never starts the
# flow. A missing one fails the check. Every level is checked, even after
# one has failed.
.PHONY: check-targets $(addprefix check-targets-,$(LEVELS))
check-targets:
	@mkdir -p $(TARGETS_BUILD)
	@failed=0; \
	$(foreach level,$(LEVELS),$(call targets_level,$(level),$(TARGETS_BUILD))) \
	exit $$failed

$(addprefix check-targets-,$(LEVELS)): check-targets-%:
	@mkdir -p $(TARGETS_BUILD)
	@failed=0; \
	$(call targets_level,$*,$(TARGETS_BUILD)) \
	exit $$failed

# ------------------------------------------------------------------------------
# Broken input
# ------------------------------------------------------------------------------

# Every bound is set below the real figures, the aligner's report loses its
# drop figure, and the slice's and the top's read drops above their shares
# and their sum. Every check is expected to fail.
TARGETS_BROKEN := $(TARGETS_BUILD)/broken

.PHONY: check-targets-broken
check-targets-broken:
	@rm -rf $(TARGETS_BROKEN)
	@mkdir -p $(TARGETS_BROKEN)/aligner $(TARGETS_BROKEN)/slice $(TARGETS_BROKEN)/courser
	@{ echo "set target_utilization {slice 10.0 aligner 10.0}"; \
	  echo "set target_slvt_share  0.1"; \
	  echo "set target_channel     5.0"; \
	  echo "set target_clock_skew  {ss 0.1 ff 0.1}"; } > $(TARGETS_BROKEN)/settings.tcl
	@{ echo '{"name": "aligner", "figures": {"ir_drop_mv": 1.49}}'; } > $(TARGETS_BROKEN)/aligner/report.json
	@{ echo '{"name": "slice", "figures": {"ir_drop_pct": 1.5, "ir_drop_mv": 9.45}}'; } > $(TARGETS_BROKEN)/slice/report.json
	@{ echo '{"name": "courser", "figures": {"ir_drop_pct": 2.8, "ir_drop_mv": 17.64}}'; } > $(TARGETS_BROKEN)/courser/report.json
	@echo "target checks with tight bounds and bad drop reports, expected to fail"
	@failed=0; \
	$(foreach level,$(LEVELS),$(call targets_level,$(level),$(TARGETS_BROKEN), \
	  TARGET_SETTINGS=$(abspath $(TARGETS_BROKEN))/settings.tcl \
	  SIGNOFF_REPORT_aligner=$(TARGETS_BROKEN)/aligner/report.json \
	  SIGNOFF_REPORT_slice=$(TARGETS_BROKEN)/slice/report.json \
	  SIGNOFF_REPORT_courser=$(TARGETS_BROKEN)/courser/report.json)) \
	if grep -q '^PASS ' $(TARGETS_BROKEN)/*.log; then echo "checks that passed on the broken input:"; \
	  grep -h '^PASS ' $(TARGETS_BROKEN)/*.log; fi; \
	exit $$failed
