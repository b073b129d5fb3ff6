# ------------------------------------------------------------------------------
# tools.mk   Tool commands and ASAP7 kit paths
# ------------------------------------------------------------------------------

THREADS ?= 4

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

TOOLS_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTH        := gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
PNR_OPTIONS  := -exit -no_init -no_splash
PNR          := laypnr $(PNR_OPTIONS) -threads $(THREADS)
SIM          := poppy sim --threads $(THREADS) --build-threads $(THREADS)
EQUIV        := eqcheck

# Hooks that the layout scripts source, in a list of absolute paths
PNR_TOOL_FILES := $(filter-out $(SYNTH_SCRIPT),$(wildcard $(TOOLS_DIR)/*.tcl))
export LAYOUT_HOOKS := $(abspath $(PNR_TOOL_FILES))

# Version lines for the content stamps
SYNTH_VERSION := $(SYNTH) --version
PNR_VERSION   := laypnr -version

comma := ,

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef

TECH_LEF      := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF_LVT  := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
CELL_LEF_SLVT := $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_LEFS     := $(CELL_LEF_LVT) $(CELL_LEF_SLVT)
MACRO_LEFS    := $(KIT_LEF_DIR)/fakeram7_64x256.lef \
                 $(KIT_LEF_DIR)/fakeram7_64x21.lef
WIRE_RC       := $(PLATFORM_DIR)/setRC.tcl

# Liberty of one corner (SS or FF) and Vt (L or SL)
kit_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(2)VT_$(1)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(2)VT_$(1)_nldm_220122.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(2)VT_$(1)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(2)VT_$(1)_nldm_220123.lib \
           $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)VT_$(1)_nldm_211120.lib.gz

LIBS_SS_LVT  := $(call kit_libs,SS,L)
LIBS_SS_SLVT := $(call kit_libs,SS,SL)
LIBS_FF_LVT  := $(call kit_libs,FF,L)
LIBS_FF_SLVT := $(call kit_libs,FF,SL)
LIBS_TT_LVT  := $(call kit_libs,TT,L)
LIBS_TT_SLVT := $(call kit_libs,TT,SL)

# The SRAM views exist at one typical condition only
MACRO_LIBS   := $(KIT_LIB_DIR)/fakeram7_64x256.lib \
                $(KIT_LIB_DIR)/fakeram7_64x21.lib

LIBS_SS      := $(LIBS_SS_LVT) $(LIBS_SS_SLVT) $(MACRO_LIBS)
LIBS_FF      := $(LIBS_FF_LVT) $(LIBS_FF_SLVT) $(MACRO_LIBS)
LIBS_TT      := $(LIBS_TT_LVT) $(LIBS_TT_SLVT) $(MACRO_LIBS)

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS
export LIBS_SS_LVT LIBS_SS_SLVT LIBS_FF_LVT LIBS_FF_SLVT LIBS_SS LIBS_FF LIBS_TT

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# LVT alone: SLVT is left to the timing repair after placement, which keeps
# the 28 % limit in view.
SYNTH_LIBS   ?= $(LIBS_SS_LVT)
SYNTH_LEFS   ?= $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

SYNTH_OPTIONS = -libs "$(SYNTH_LIBS)" -macros "$(MACRO_LIBS)" \
                -lefs "$(SYNTH_LEFS)" -rc $(WIRE_RC)

# synth_command TOP, FILE LIST, SDC, OUTPUT FOLDER, EXTRA WORDS
synth_command = $(SYNTH) $(SYNTH_SCRIPT) -top $(1) -files $(2) -sdc $(3) -out $(4) \
                $(SYNTH_OPTIONS) -threads $(THREADS) $(5)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# What a layout stamp holds besides the version; the thread count is left out
PNR_SETTINGS  = $(PNR_OPTIONS) $(PLATFORM_DIR)

# pnr_run LEVEL, SCRIPT, LOG
pnr_run = LEVEL=$(1) $(PNR) -log $(3) $(2)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# sim_run SOURCES, TOP, SEED, with the macros of SIM_DEFINES
sim_run = $(SIM) --timescale 1ns/1ps $(foreach macro,$(SIM_DEFINES),-D $(macro)) $(1) --top $(2) --seed $(3)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real folder with copies of the inputs one level below. The
# thread count goes into the job, as the command line takes none beside it.
# Where the reference holds an x (findings x, undriven, full_case), the
# netlist may take any value there.
EQUIV_BUDGET_S ?= 3600

# equiv_synth SYNTHESIS FOLDER, WORK FOLDER, TOP, CLOCKS
equiv_synth = ( rm -rf $(2) && mkdir -p $(2)/in && \
  cp -r $(1)/synth.v $(1)/reference.v $(1)/reference.v.boxes $(1)/reference.findings $(1)/stages $(2)/in/ && \
  cd "$$(realpath $(2))" && \
  { echo "input_paths:"; \
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
    echo "  - ['in/synth.v', 'in/reference.v.boxes']"; \
    echo "verilog_design1_top: '$(3)'"; \
    echo "verilog_design2_top: '$(3)'"; \
    echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SYNTH_LIBS) $(MACRO_LIBS)))]"; \
    echo "mode: replace"; \
    if grep -qE '^(x|undriven|full_case|parallel_case)' in/reference.findings; \
      then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
    echo "coarse_cells: true"; \
    echo "clock: [$(subst $(eval) ,$(comma) ,$(strip $(4)))]"; \
    $(if $(word 2,$(4)),echo "control_rule: off";) \
    echo "hints: ['in/stages']"; \
    echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
    echo "threads: $(THREADS)"; \
    echo "report_json: report.json"; } > job.yaml && \
  $(EQUIV) --config job.yaml )

# A layout netlist carries stitched scan chains. The check holds scan_en at 0
# and compares without scan_out, which the reference loses by --remove-port
# and a copy of the netlist by turning the port into a wire.
scan_out_to_wire := perl -0pe 's/^(\s*)output(\s+(\[[^\]]*\]\s*)?scan_out\s*;)/$$1wire$$2/m; \
                                s/\n\s*scan_out\s*,//; s/,\s*\n\s*scan_out\s*\)/)/'

# Reference reading words: black boxes, then the revision's macros
# equiv_reference_words BLACK BOXES, MACROS
equiv_reference_words = $(foreach module,$(1),--blackbox $(module)) $(foreach macro,$(2),-D $(macro))

# equiv_layout NETLIST, SYNTHESIS FOLDER, WORK FOLDER, TOP, CLOCKS, SOURCES, READ WORDS
equiv_layout = ( rm -rf $(3) && mkdir -p $(3)/in && \
  $(SYNTH) ref --top $(4) --lib "$(LIBS_SS_LVT) $(MACRO_LIBS)" $(7) --remove-port scan_out \
    --findings $(3)/in/reference.findings -o $(3)/in/reference.v $(6) && \
  $(scan_out_to_wire) $(1) > $(3)/in/netlist.v && \
  cp -r $(2)/stages $(3)/in/ && \
  cd "$$(realpath $(3))" && \
  { echo "input_paths:"; \
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
    echo "verilog_design1_top: '$(4)'"; \
    echo "verilog_design2_top: '$(4)'"; \
    echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(LIBS_SS)))]"; \
    echo "mode: replace"; \
    if grep -qE '^(x|undriven|full_case|parallel_case)' in/reference.findings; \
      then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
    echo "coarse_cells: true"; \
    echo "clock: [$(subst $(eval) ,$(comma) ,$(strip $(5)))]"; \
    $(if $(word 2,$(5)),echo "control_rule: off";) \
    echo "constants: {scan_en: 0}"; \
    echo "hints: ['in/stages']"; \
    echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
    echo "threads: $(THREADS)"; \
    echo "report_json: report.json"; } > job.yaml && \
  $(EQUIV) --config job.yaml )
