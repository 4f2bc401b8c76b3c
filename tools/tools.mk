# -----------------------------------------------------------------------------
# tools.mk  Synthesis, layout, simulation and equivalence tools
# -----------------------------------------------------------------------------

THREADS ?= 8

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_EXE    ?= gatesyn
SYNTH_SCRIPT  = tools/synth.tcl

# $(call synth_run,OUT_DIR,SDC,RTL_FILES)
synth_run = $(SYNTH_EXE) $(SYNTH_SCRIPT) $(1) $(2) $(3)

# =============================================================================
# Layout
# =============================================================================

PNR_EXE ?= /usr/local/bin/laypnr

# $(call pnr_run,SCRIPT)
pnr_run = $(PNR_EXE) -exit -no_init -threads $(THREADS) $(1)

# The stock flow drives the layout tool through this variable.
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# =============================================================================
# Simulation
# =============================================================================

SIM_EXE ?= poppy

# Four-state simulation of the own tests, with the kit's cell and SRAM models
SIM_RUN   = $(SIM_EXE) sim
SIM_FLAGS = --threads 2 --build-threads 2 --seed 1 -nospecify

KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# $(call sim_unit,TOP,LIBRARY_FILES,FILES,PLUSARGS)
sim_unit = $(SIM_RUN) --timescale 1ns/1ps $(foreach lib,$(2),-v $(lib)) $(3) --top $(1) $(4)

# $(call sim_list,TOP,FILE_LIST,PLUSARGS): a file list of sources and defines
sim_list = $(SIM_RUN) --timescale 1ns/1ps -f $(2) --top $(1) $(3)

# =============================================================================
# Equivalence
# =============================================================================

EQUIV_EXE ?= eqcheck

EQUIV_STDCELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
EQUIV_SRAM_LIBS   = $(foreach m,1P_256x32 1P_256x64 1P_512x32 2P_512x32,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(m)_c2_bm_bist_typ_1p20V_25C.lib)

comma := ,
space := $(subst ,, )

# $(call equiv_ref,OUT,RTL_FILES): the RTL as a flat reference, scan outputs off
equiv_ref = $(SYNTH_EXE) ref --top manakin_sqm --lib $(EQUIV_STDCELL_LIB) \
    $(foreach lib,$(EQUIV_SRAM_LIBS),--lib $(lib)) \
    --remove-port scan_out --findings $(1).found -o $(1) $(2)

# $(call equiv_job,JOB_FILE): golden in/ref.v, candidate in/net.v, synthesis
# stages in/stages. Several clocks need the pulse rule off, and the scan
# enable is held off.
define equiv_job
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'manakin_sqm'" \
	    "verilog_design2_top: 'manakin_sqm'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_STDCELL_LIB) $(EQUIV_SRAM_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "control_rule: off" \
	    "clock: ['clk', 'aclk', 'scan_clk']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    "budget_wall_s: 1200" > $(1)
endef

# $(call equiv_run,WORK_DIR): runs the job file in its own folder
equiv_run = cd $(1) && $(EQUIV_EXE) --config job.yaml

.PHONY: eqcheck
eqcheck: equivalence
