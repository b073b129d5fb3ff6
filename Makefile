# ------------------------------------------------------------------------------
# Makefile   Courser-FXT build from RTL to hand-off views
# ------------------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.SUFFIXES:

# REVISION=final builds the final revision (the PRBS31 drop) in build/final.
# Its aligner is the base revision's, reached through a link.
REVISION   ?= base
ifeq ($(REVISION),final)
BUILD      := build/final
else ifeq ($(REVISION),base)
BUILD      := build
else
$(error REVISION is base or final, not $(REVISION))
endif
LEVELS     := aligner slice courser
PARTITIONS := aligner slice
STAGES     := floorplan place cts route eco final

# The layout scripts find the build tree and the thread count here, so a
# trial can run in a scratch tree with make BUILD=build/NAME.
export BUILD_ROOT := $(BUILD)
export THREADS
export REVISION

.PHONY: all
all: handoff

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

top_aligner := courser_aligner
top_slice   := courser_slice
top_courser := courser

rtl_aligner := rtl/common rtl/aligner
rtl_slice   := rtl/common rtl/slice
rtl_courser := rtl/common rtl/aligner rtl/slice rtl/top

resets_aligner := rst_n
resets_slice   := rst_n
resets_courser := core_rst_n fab_rst_n

clocks_aligner := core_clk
clocks_slice   := core_clk
clocks_courser := core_clk fab_clk

# The top reads the partition sources only for their ports.
blackboxes_courser := courser_aligner courser_slice

# Macros that select the revision
defines_slice   := $(if $(filter final,$(REVISION)),COURSER_FINAL)
defines_courser := $(defines_slice)
SIM_DEFINES     := $(defines_slice)

ifeq ($(REVISION),final)
$(shell mkdir -p $(BUILD)/signoff && ln -sfn ../aligner $(BUILD)/aligner && ln -sfn ../../signoff/aligner $(BUILD)/signoff/aligner)
endif

# The test pattern units belong to the final revision alone, so the base
# revision reads no file of them.
revision_excluded := $(if $(filter base,$(REVISION)),$(wildcard rtl/*/*_prbs_*.sv))

# Packages go first, because the sources form one compilation unit.
sources = $(sort $(wildcard $(addsuffix /*_pkg.sv,$(rtl_$(1))))) \
          $(sort $(filter-out %_pkg.sv $(revision_excluded),$(wildcard $(addsuffix /*.sv,$(rtl_$(1))))))

export CONSTRAINTS := constraints

flow_sdc = $(CONSTRAINTS)/$(1).sdc

# Constraint files that belong to no level, such as a common part
sdc_common := $(filter-out $(foreach level,$(LEVELS),$(CONSTRAINTS)/$(level)%),$(wildcard $(CONSTRAINTS)/*.sdc))

# Flow files that every stage may read, which are all of flow/ but the stage
# scripts and the picture script
FLOW ?= flow

flow_own    := $(foreach script,$(STAGES) abstract picture,$(FLOW)/$(script).tcl)
flow_common := $(filter-out $(flow_own),$(wildcard $(FLOW)/*.tcl $(FLOW)/*.mk))
flow_level   = $(wildcard $(FLOW)/$(1)/*)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage runs when build/LEVEL/STAGE.inputs is newer than its result. The
# stamp holds the tool version, the settings and a SHA-256 of each input, and
# is rewritten only when that text changes, so a touched file redoes nothing.
# Paths under the build folder are written from it, so the final revision
# finds the base aligner's stamps current through its link.

quote = '$(subst ','\'',$(1))'

# write_stamp FILE, VERSION COMMAND, SETTINGS, INPUT FILES
define write_stamp
@mkdir -p $(dir $(1))
@{ $(2) 2>&1; printf '%s\n' $(call quote,$(3)); sha256sum /dev/null $(4) | sed 's|$(BUILD)/|BUILD/|'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth_words = $(foreach reset,$(resets_$(1)),-reset $(reset)) \
              $(foreach module,$(blackboxes_$(1)),-blackbox $(module)) \
              $(foreach macro,$(defines_$(1)),-define $(macro))

$(BUILD)/%/synth.inputs: $$(call sources,$$*) $$(call flow_sdc,$$*) $(sdc_common) $(SYNTH_SCRIPT) FORCE
	$(call write_stamp,$@,$(SYNTH_VERSION),$(SYNTH_SCRIPT) $(SYNTH_OPTIONS) $(top_$*) $(call synth_words,$*) $(call sources,$*),$(filter-out FORCE,$^))

$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth.inputs
	@mkdir -p $(@D)
	@printf '%s\n' $(call sources,$*) > $(@D)/files.f
	@echo "synthesis of $*"
	@$(call synth_command,$(top_$*),$(@D)/files.f,$(call flow_sdc,$*),$(@D),$(call synth_words,$*)) \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.rpt

.PHONY: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth/synth.v

# Slice trials at another lane count, as make synth-slice-lanes2
$(BUILD)/slice/synth-lanes%.inputs: $$(call sources,slice) $$(call flow_sdc,slice) $(sdc_common) $(SYNTH_SCRIPT) FORCE
	$(call write_stamp,$@,$(SYNTH_VERSION),$(SYNTH_SCRIPT) $(SYNTH_OPTIONS) $(top_slice) $(call synth_words,slice) -param LANES=$* $(call sources,slice),$(filter-out FORCE,$^))

$(BUILD)/slice/synth/lanes%/synth.v: $(BUILD)/slice/synth-lanes%.inputs
	@mkdir -p $(@D)
	@printf '%s\n' $(call sources,slice) > $(@D)/files.f
	@echo "synthesis of slice with LANES=$*"
	@$(call synth_command,$(top_slice),$(@D)/files.f,$(call flow_sdc,slice),$(@D),$(call synth_words,slice) -param LANES=$*) \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.rpt

synth-slice-lanes%: $(BUILD)/slice/synth/lanes%/synth.v ;

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# Each stage script reads the database of the stage before and writes its own.
database_floorplan := 1_floorplan.odb
database_place     := 2_place.odb
database_cts       := 3_cts.odb
database_route     := 5_route.odb
database_eco       := 5_eco.odb
database_final     := 6_final.odb

input_floorplan := synth/synth.v
input_place     := $(database_floorplan)
input_cts       := $(database_place)
input_route     := $(database_cts)
input_eco       := $(database_route)
input_final     := $(database_eco)

# Every stage of the top reads the partitions' abstracts, LEF and timing views.
abstracts = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/abstract/$(partition).lef)
abstract_views_courser = $(abstracts) $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/abstract/*)

# The final revision's slice and top take every pin from the base's
# floorplan, so its layout waits for the base's.
base_pins_slice   := $(if $(filter final,$(REVISION)),build)
base_pins_courser := $(base_pins_slice)
base_pins_input   = $(if $(and $(base_pins_$(1)),$(filter floorplan,$(2))),$(base_pins_$(1))/$(1)/1_floorplan.def)

layout_inputs = $(BUILD)/$(1)/$(input_$(2)) $(FLOW)/$(2).tcl $(flow_common) $(call flow_level,$(1)) \
                $(call flow_sdc,$(1)) $(sdc_common) $(PNR_TOOL_FILES) $(abstract_views_$(1)) \
                $(call base_pins_input,$(1),$(2))

# A pattern rule's prerequisites take the stem for their first %, so the
# words that are still globs (views not yet written) are dropped by a
# function of their own.
without_globs = $(filter-out %*,$(1))

# layout_stage STAGE
define layout_stage
$(BUILD)/%/$(1).inputs: $$$$(call without_globs,$$$$(call layout_inputs,$$$$*,$(1))) FORCE
	$$(call write_stamp,$$@,$$(PNR_VERSION),$$(PNR_SETTINGS),$$(call layout_inputs,$$*,$(1)))

$(BUILD)/%/$(database_$(1)): $(BUILD)/%/$(1).inputs
	@mkdir -p $$(BUILD)/$$*/logs $$(BUILD)/$$*/reports
	@echo "$(1) of $$*"
	@BASE_PINS=$$(base_pins_$$*) $$(call pnr_run,$$*,$(FLOW)/$(1).tcl,$$(BUILD)/$$*/logs/$(1).log) > /dev/null \
	  || { tail -n 20 $$(BUILD)/$$*/logs/$(1).log; exit 1; }

.PHONY: $$(addprefix $(1)-,$$(LEVELS))
$$(addprefix $(1)-,$$(LEVELS)): $(1)-%: $(BUILD)/%/$(database_$(1))
endef

$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# ------------------------------------------------------------------------------
# Abstracts
# ------------------------------------------------------------------------------

define abstract_rules
$(BUILD)/$(1)/abstract.inputs: $(BUILD)/$(1)/$(database_final) $(FLOW)/abstract.tcl $(flow_common) $(call flow_level,$(1)) $(call flow_sdc,$(1)) $(sdc_common) $(PNR_TOOL_FILES) FORCE
	$$(call write_stamp,$$@,$$(PNR_VERSION),$$(PNR_SETTINGS),$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/abstract.inputs
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@echo "abstract of $(1)"
	@$$(call pnr_run,$(1),$(FLOW)/abstract.tcl,$(BUILD)/$(1)/logs/abstract.log) > /dev/null \
	  || { tail -n 20 $(BUILD)/$(1)/logs/abstract.log; exit 1; }

.PHONY: abstract-$(1)
abstract-$(1): $(BUILD)/$(1)/abstract/$(1).lef
endef

$(foreach partition,$(PARTITIONS),$(eval $(call abstract_rules,$(partition))))

# ------------------------------------------------------------------------------
# GDS and hand-off
# ------------------------------------------------------------------------------

KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

gds_inputs = $(CELL_GDS) $(if $(filter courser,$(1)),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/6_final.gds))

$(BUILD)/%/gds.inputs: $(BUILD)/%/6_final.def $$(call gds_inputs,$$*) FORCE
	$(call write_stamp,$@,klayout -v,$(KLAYOUT_TECH),$(filter-out FORCE,$^))

$(BUILD)/%/6_final.def: $(BUILD)/%/6_final.odb ;

# The SRAM views have no layout, so their cells stay empty in the stream.
$(BUILD)/%/6_final.gds: $(BUILD)/%/gds.inputs
	@mkdir -p $(BUILD)/$*/objects $(BUILD)/$*/logs
	@echo "GDS of $*"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KLAYOUT_TECH) --output $(BUILD)/$*/objects/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    $(if $(filter courser,$*),$(abstracts)) \
	  --reference-dir $(BUILD)/$* > $(BUILD)/$*/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(top_$*) -rd in_def=$(BUILD)/$*/6_final.def \
	  -rd in_files="$(call gds_inputs,$*)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/$*/objects/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$*/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/logs/gds.log; exit 1; }

.PHONY: $(addprefix gds-,$(LEVELS))
$(addprefix gds-,$(LEVELS)): gds-%: $(BUILD)/%/6_final.gds

# Views handed to integration: GDS, netlist, parasitics and constraints of
# every level, and the partitions' LEF and Liberty
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds) $(abstracts)
	@for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/6_final.gds $(BUILD)/$$level/6_final.v $(BUILD)/$$level/6_final.spef $(HANDOFF)/$$level/; \
	  cp $(CONSTRAINTS)/$$level*.sdc $(sdc_common) $(HANDOFF)/$$level/; \
	done
	@for partition in $(PARTITIONS); do \
	  cp $(BUILD)/$$partition/abstract/* $(HANDOFF)/$$partition/; \
	done
	@echo "hand-off views in $(HANDOFF)"

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The synthesized netlist against the RTL, with the synthesis stages as hints
$(BUILD)/%/synth/equiv.pass: $(BUILD)/%/synth/synth.v
	@echo "equivalence of $* (synthesis)"
	@rm -f $@
	@$(call equiv_synth,$(@D),$(@D)/equiv,$(top_$*),$(clocks_$*)) \
	  > $(@D)/equiv.log 2>&1 || { tail -n 20 $(@D)/equiv.log; exit 1; }
	@touch $@

.PHONY: $(addprefix equiv-,$(LEVELS))
$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/synth/equiv.pass

# A layout database's netlist against the RTL, as equiv-STAGE-LEVEL. The
# netlist is written from the database here, so that every stage can be
# checked.
reference_words = $(call equiv_reference_words,$(blackboxes_$(1)),$(defines_$(1)))

$(BUILD)/%/equiv/netlist.tcl:
	@mkdir -p $(@D)
	@printf '%s\n' 'read_db $$::env(DATABASE)' 'write_verilog $$::env(NETLIST)' > $@

define layout_equiv
$(BUILD)/%/equiv/$(1).v: $(BUILD)/%/$(database_$(1)) $(BUILD)/%/equiv/netlist.tcl
	@DATABASE=$$< NETLIST=$$@ $$(call pnr_run,$$*,$(BUILD)/$$*/equiv/netlist.tcl,$(BUILD)/$$*/equiv/netlist_$(1).log) > /dev/null

$(BUILD)/%/equiv/$(1).pass: $(BUILD)/%/equiv/$(1).v $(BUILD)/%/synth/synth.v
	@echo "equivalence of $$* ($(1))"
	@rm -f $$@
	@$$(call equiv_layout,$$<,$(BUILD)/$$*/synth,$(BUILD)/$$*/equiv/$(1),$$(top_$$*),$$(clocks_$$*),$$(call sources,$$*),$$(call reference_words,$$*)) \
	  > $(BUILD)/$$*/equiv/$(1).log 2>&1 || { tail -n 20 $(BUILD)/$$*/equiv/$(1).log; exit 1; }
	@touch $$@

.PHONY: $$(addprefix equiv-$(1)-,$$(LEVELS))
$$(addprefix equiv-$(1)-,$$(LEVELS)): equiv-$(1)-%: $(BUILD)/%/equiv/$(1).pass
endef

$(foreach stage,place cts route eco final,$(eval $(call layout_equiv,$(stage))))

# ------------------------------------------------------------------------------
# Bench, sign-off and CI
# ------------------------------------------------------------------------------

# Each testbench runs every test it names, with the RTL and the kit cell
# models that the RTL instantiates. The test pattern runs need the final
# revision.
BENCHES    := courser aligner
BENCH_SEED ?= 1

bench_top_courser   := courser_tb
bench_dir_courser   := tb/top
bench_base_courser  := workload offsets stall start_fill core_reset short_core_reset fabric_reset fabric_reset_data registers grants long_count
bench_tests_courser := $(bench_base_courser) \
                       $(if $(filter final,$(REVISION)),prbs_pattern prbs_checker prbs_enable prbs_traffic prbs_lock_loss)

# Sign-off's bench takes the lock-loss run at its default of 520 groups, one
# carry of the counters' low nine bits. This bench carries them past bit 12.
bench_plusargs_prbs_lock_loss := +loss_groups=4100

bench_top_aligner   := courser_aligner_tb
bench_dir_aligner   := tb/aligner
bench_tests_aligner := workload workload_dense offsets offsets_dense errors reset_start reset_mid registers
bench_base_aligner  := $(bench_tests_aligner)

bench_files = $(wildcard $(bench_dir_$(1))/*_pkg.sv) $(call sources,$(1)) $(wildcard tb/models/*.sv) \
              $(filter-out %_pkg.sv,$(wildcard $(bench_dir_$(1))/*.sv))

# Counter saturation needs counts near 2^32, so these runs load them through
# the design's hierarchy with the preload file ahead of the bench. Sign-off's
# bench does not take them.
bench_preload_courser := $(if $(filter final,$(REVISION)),prbs_saturation)

.PHONY: bench
bench:
	@mkdir -p $(addprefix $(BUILD)/bench/,$(BENCHES))
	@failed=0; \
	$(foreach bench,$(BENCHES),$(foreach test,$(bench_tests_$(bench)), \
	  if $(call sim_run,$(call bench_files,$(bench)),$(bench_top_$(bench)),$(BENCH_SEED)) +test=$(test) $(bench_plusargs_$(test)) \
	    > $(BUILD)/bench/$(bench)/$(test).log 2>&1; \
	  then echo "$(bench) $(test): pass"; else echo "$(bench) $(test): FAIL"; failed=1; fi;)) \
	$(foreach test,$(bench_preload_courser), \
	  if $(call sim_run,tb/preload/courser_tb_preload.sv $(call bench_files,courser),$(bench_top_courser),$(BENCH_SEED)) \
	    +test=$(test) > $(BUILD)/bench/courser/$(test).log 2>&1; \
	  then echo "courser $(test): pass"; else echo "courser $(test): FAIL"; failed=1; fi;) \
	exit $$failed

# ------------------------------------------------------------------------------
# Base against final
# ------------------------------------------------------------------------------

# With every test pattern unit off, the final revision must match the base at
# every port in every cycle. Each revision runs the base's bench runs with a
# port trace, and the traces must be equal.
RECORD := $(BUILD)/record

record_traces_courser := core fabric
record_traces_aligner := core

.PHONY: record compare-revisions
record: SIM_DEFINES += COURSER_RECORD
record:
	@rm -rf $(RECORD)
	@mkdir -p $(addprefix $(RECORD)/,$(BENCHES))
	@failed=0; \
	$(foreach bench,$(BENCHES),$(foreach test,$(bench_base_$(bench)), \
	  if $(call sim_run,$(call bench_files,$(bench)) $(wildcard tb/record/*.sv),$(bench_top_$(bench)),$(BENCH_SEED)) \
	    +test=$(test) +record=$(RECORD)/$(bench)/$(test) > $(RECORD)/$(bench)/$(test).log 2>&1; \
	  then echo "$(REVISION) $(bench) $(test): pass"; else echo "$(REVISION) $(bench) $(test): FAIL"; failed=1; fi;)) \
	exit $$failed

# The traces must exist and be equal. compare-traces alone compares traces
# already written, from other folders if named.
BASE_RECORD  ?= build/record
FINAL_RECORD ?= build/final/record

compare-revisions:
	@failed=0; \
	$(MAKE) --no-print-directory REVISION=base record || failed=1; \
	$(MAKE) --no-print-directory REVISION=final record || failed=1; \
	$(MAKE) --no-print-directory compare-traces || failed=1; \
	exit $$failed

.PHONY: compare-traces
compare-traces:
	@failed=0; \
	$(foreach bench,$(BENCHES),$(foreach test,$(bench_base_$(bench)), \
	  for suffix in $(record_traces_$(bench)); do \
	    trace=$(BASE_RECORD)/$(bench)/$(test).$$suffix; \
	    other=$(FINAL_RECORD)/$(bench)/$(test).$$suffix; \
	    if [ ! -s "$$trace" ] || [ ! -s "$$other" ]; then \
	      echo "$(bench) $(test): trace $$trace or $$other missing"; failed=1; \
	    elif ! cmp -s "$$trace" "$$other"; then \
	      echo "$(bench) $(test): $$suffix trace differs from line $$(cmp "$$trace" "$$other" | sed -n 's/.* line //p')"; failed=1; \
	    else \
	      echo "$(bench) $(test): $$suffix trace equal, $$(wc -l < "$$trace") cycles"; \
	    fi; \
	  done;)) \
	if [ $$failed = 0 ]; then echo "revisions equal at every port"; else echo "revisions DIFFER"; fi; \
	exit $$failed

# SIGNOFF_OPTIONS=--record writes each level's figures to runs/signoff.csv.
SIGNOFF_OPTIONS ?=

.PHONY: signoff
# The final revision signs off its slice and top, and shares the base's
# aligner, whose layout it reuses.
signoff_configs := $(if $(filter final,$(REVISION)),slice_final courser_final,$(LEVELS))
revision_checks := $(if $(filter final,$(REVISION)),check-macro-placement)

# The own checks after sign-off all run (-k), even after one has failed.

signoff: handoff
	@failed=0; \
	for config in $(signoff_configs); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/$${config%_final} || failed=1; \
	done; \
	$(MAKE) --no-print-directory -k FLAT_REFERENCE=signoff check-floorplan check-scan check-reset check-flat-timing \
	  check-targets $(revision_checks) || failed=1; \
	exit $$failed

# CI runs the quick checks first, so that a broken bench fails early, then
# the comparison of the two revisions' port traces, then the flow through
# routing at every level of both revisions with the checks on its results.
.PHONY: ci ci-checks ci-flow ci-flow-final
ci: ci-checks compare-revisions ci-flow ci-flow-final

# Mutants run from the first passing bench on, and coverage from RTL freeze
# on. Each level has its own output folder, since a run empties its folder.
CI_CORES ?= 8

# The final revision's slice and top are checked the same way, and its
# aligner is the base's.
ci-checks:
	@failed=0; \
	for config in $(LEVELS) $(addsuffix _final,slice courser); do \
	  signoff run signoff/$$config.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) \
	    --out $(BUILD)/signoff/ci_$$config || failed=1; \
	done; \
	exit $$failed

# The final revision's run lays out its slice and top on the base's aligner,
# which the base's run has checked.
ci-flow: $(foreach level,$(LEVELS),eco-$(level) equiv-eco-$(level))
	@failed=0; \
	for config in $(signoff_configs); do \
	  level=$${config%_final}; \
	  signoff run signoff/$$config.toml --early $(BUILD)/$$level/2_place.def \
	    --out $(BUILD)/signoff/early_$$level || failed=1; \
	done; \
	$(MAKE) --no-print-directory SIM_CHECK_STAGE=eco check-scan check-reset || failed=1; \
	exit $$failed

ci-flow-final: ci-flow
	@$(MAKE) --no-print-directory REVISION=final ci-flow

# The documents' small pictures: the routed top, each placed partition and
# the routed slice, drawn from the DEFs
# The final revision's pictures take the prefix final_, and its aligner is
# the base's.
picture_prefix  := $(if $(filter final,$(REVISION)),final_)
picture_command = QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(2) PICTURE_FILE=doc/images/$(picture_prefix)$(1)$(4).png \
  PICTURE_RESOLUTION=$(3) LEVEL=$(1) BUILD_ROOT=$(BUILD) \
  openroad -no_init -exit $(FLOW)/picture.tcl > $(BUILD)/$(1)/logs/picture_small.log 2>&1

.PHONY: picture
picture: $(BUILD)/courser/5_eco.def $(BUILD)/slice/2_place.def $(BUILD)/slice/5_route.def \
         $(if $(filter base,$(REVISION)),$(BUILD)/aligner/2_place.def)
	@mkdir -p doc/images
	$(call picture_command,courser,5_eco,0.8)
	$(call picture_command,slice,2_place,0.2)
	$(call picture_command,slice,5_route,0.2,_routed)
	$(if $(filter base,$(REVISION)),$(call picture_command,aligner,2_place,0.2))

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) bench) $(HANDOFF)
include checks/checks.mk
include checks/gates.mk
include checks/sim.mk
include checks/targets.mk
include checks/timing.mk
