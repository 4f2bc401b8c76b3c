# -----------------------------------------------------------------------------
# Makefile  Synthesis and layout of manakin_sqm
# -----------------------------------------------------------------------------

include tools/tools.mk

SHELL  := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
TOP     = manakin_sqm

# VARIANT=frozen builds the release 1.2 design from the frozen sources, whose
# slot every 117.6 MHz and 143.22 MHz layout keeps. VARIANT=eco builds and
# judges the 117.6 MHz grade of release 1.8 (the release 1.3 copy with the
# release 1.8 patches, eco/eco.mk) through the whole flow, in folders of its
# own, and VARIANT=main judges the same layout as the block's own level.
# VARIANT=143 builds and judges the 143.22 MHz grade (grade/grade.mk).
# VARIANT=compact builds and judges the compact derivative
# (compact/compact.mk) in its own square slot. VARIANT=1p builds and judges
# the derivative with single-port capture banks (1p/1p.mk) in its own 1.5:1
# slot, and VARIANT=1p_eco judges the same layout as the level of release 1.7
# (eco/1p/eco.mk).
VARIANT ?= frozen
ifeq ($(VARIANT),main)
CONFIG_NAME   = $(TOP)
FINAL_DIR     = $(BUILD)/eco/final
HANDOFF_DIR   = $(BUILD)/main/handoff
VIEWS_DIR     = views
REPORT_SUFFIX = _main
XCHECK_ROOT   = $(BUILD)/eco/src/
else ifeq ($(VARIANT),eco)
CONFIG_NAME   = $(TOP)_eco
FINAL_DIR     = $(BUILD)/eco/final
HANDOFF_DIR   = $(BUILD)/eco/handoff
VIEWS_DIR     = views/eco
REPORT_SUFFIX = _eco
XCHECK_ROOT   = $(BUILD)/eco/src/
else ifeq ($(VARIANT),143)
CONFIG_NAME   = $(TOP)_143
FINAL_DIR     = $(BUILD)/143/final
HANDOFF_DIR   = $(BUILD)/143/handoff
VIEWS_DIR     = views/143
REPORT_SUFFIX = _143
XCHECK_ROOT   = $(BUILD)/143/src/
else ifeq ($(VARIANT),compact)
CONFIG_NAME   = $(TOP)_compact
FINAL_DIR     = $(BUILD)/compact/final
HANDOFF_DIR   = $(BUILD)/compact/handoff
VIEWS_DIR     = views/compact
REPORT_SUFFIX = _compact
XCHECK_ROOT   = $(BUILD)/compact/src/
else ifeq ($(VARIANT),1p)
CONFIG_NAME   = $(TOP)_1p
FINAL_DIR     = $(BUILD)/1p/final
HANDOFF_DIR   = $(BUILD)/1p/handoff
VIEWS_DIR     = views/1p
REPORT_SUFFIX = _1p
XCHECK_ROOT   = $(BUILD)/1p/src/
else ifeq ($(VARIANT),1p_eco)
CONFIG_NAME   = $(TOP)_1p_eco
FINAL_DIR     = $(BUILD)/1p/final
HANDOFF_DIR   = $(BUILD)/1p_eco/handoff
VIEWS_DIR     = views/1p_eco
REPORT_SUFFIX = _1p_eco
XCHECK_ROOT   = $(BUILD)/1p_eco/src/
else ifeq ($(VARIANT),frozen)
CONFIG_NAME   = $(TOP)
FINAL_DIR     = $(BUILD)/final
HANDOFF_DIR   = $(BUILD)/handoff
VIEWS_DIR     = views
REPORT_SUFFIX =
XCHECK_ROOT   =
else
$(error VARIANT is frozen, main, eco, 143, compact, 1p or 1p_eco, not $(VARIANT))
endif
CONFIG = signoff/$(CONFIG_NAME).toml
FINAL_ODB = $(FINAL_DIR)/$(TOP).odb

# Records name the commit that the run started from, read once before any
# step writes into the checkout.
ifndef COMMIT
COMMIT := $(shell git describe --always --dirty 2>/dev/null || echo unknown)
export COMMIT
endif

BUILD     = build
STAMPS    = $(BUILD)/stamps
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR  = $(BUILD)/flow
RESULTS   = $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/base
REPORTS   = $(FLOW_DIR)/reports/ihp-sg13g2/$(TOP)/base

FROZEN_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES ?= $(FROZEN_RTL_FILES)
SDC_FUNC   = constraints/func.sdc
RELEASE_SDC_FUNC = constraints/func.sdc
SDC_SHIFT  = constraints/shift.sdc
NETLIST    = $(SYNTH_DIR)/$(TOP).v
FLOW_CONFIG = flow/config.mk

# The 117.6 MHz grade runs the same stages from the release 1.3 copy's
# synthesis and its own flow settings, in its own folders. The block's own
# level reads the same folders.
ifneq ($(filter main eco,$(VARIANT)),)
STAMPS      = $(BUILD)/eco/flow_stamps
SYNTH_DIR   = $(BUILD)/eco/synth
FLOW_DIR    = $(BUILD)/eco/flow
FLOW_CONFIG = flow/config_eco.mk
RTL_FILES   = $(ECO_RTL_FILES)
export FUNC_SDC = $(SDC_FUNC)
endif

# The grade runs the same stages from its own synthesis, constraints and flow
# settings, in its own folders.
ifeq ($(VARIANT),143)
STAMPS      = $(BUILD)/143/stamps
SYNTH_DIR   = $(BUILD)/143/synth
FLOW_DIR    = $(BUILD)/143/flow
SDC_FUNC    = constraints/func_143.sdc
FLOW_CONFIG = flow/config_143.mk
RTL_FILES   = $(GRADE_RTL_FILES)
export FUNC_SDC = $(SDC_FUNC)
endif

# The derivative runs the same stages from its own synthesis and flow
# settings, in its own folders, with the release constraints. Its own hooks
# stand in flow/compact, and the floorplan check takes its targets.
ifeq ($(VARIANT),compact)
STAMPS      = $(BUILD)/compact/stamps
SYNTH_DIR   = $(BUILD)/compact/synth
FLOW_DIR    = $(BUILD)/compact/flow
FLOW_CONFIG = flow/config_compact.mk
RTL_FILES   = $(COMPACT_RTL_FILES)
FLOORPLAN_TARGETS = $(COMPACT_FLOORPLAN_TARGETS)
export FUNC_SDC = $(SDC_FUNC)
endif

# The derivative with single-port capture banks synthesizes its own copy and
# runs the same stages from its own flow settings, in its own folders, with
# the release constraints. Its own hooks stand in flow/1p.
ifeq ($(VARIANT),1p)
STAMPS      = $(BUILD)/1p/stamps
SYNTH_DIR   = $(BUILD)/1p/synth
FLOW_DIR    = $(BUILD)/1p/flow
FLOW_CONFIG = flow/config_1p.mk
RTL_FILES   = $(SP_RTL_FILES)
FLOORPLAN_TARGETS = $(SP_FLOORPLAN_TARGETS)
export FUNC_SDC = $(SDC_FUNC)
FINAL_HOLD_TCL = flow/hold/pads_1p.tcl
endif

# The level of release 1.7 reads the derivative's folders.
ifeq ($(VARIANT),1p_eco)
STAMPS      = $(BUILD)/1p/stamps
SYNTH_DIR   = $(BUILD)/1p/synth
FLOW_DIR    = $(BUILD)/1p/flow
FLOW_CONFIG = flow/config_1p.mk
RTL_FILES   = $(SP_RTL_FILES)
FLOORPLAN_TARGETS = $(SP_FLOORPLAN_TARGETS)
export FUNC_SDC = $(SDC_FUNC)
FINAL_HOLD_TCL = flow/hold/pads_1p.tcl
endif

# Hooks of the stages after placement have their own stamps, so that an edit
# there restarts the flow from that stage.
CTS_FILES   = flow/clock_roots.tcl flow/clock_balance.tcl $(if $(filter 1p 1p_eco,$(VARIANT)),flow/1p/clock_balance.tcl)
ROUTE_FILES = flow/global_route.tcl
DETAIL_FILES = flow/decap.tcl
FINAL_FILES = flow/eco.tcl $(FINAL_HOLD_TCL)
TOOL_FILES  = flow/write_def.tcl flow/write_netlist.tcl flow/write_final.tcl \
    flow/report_timing.tcl flow/layout_image.tcl flow/handoff_lef.tcl flow/handoff_lib.tcl \
    flow/handoff_sdc.tcl flow/handoff_spef.tcl
FLOW_FILES  = flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG)) $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk \
    $(filter-out $(CTS_FILES) $(ROUTE_FILES) $(DETAIL_FILES) $(FINAL_FILES) $(TOOL_FILES),$(wildcard flow/*.tcl)) \
    $(if $(filter compact,$(VARIANT)),$(wildcard flow/compact/*.tcl)) \
    $(if $(filter 1p 1p_eco,$(VARIANT)),$(filter-out $(CTS_FILES),$(wildcard flow/1p/*.tcl)))
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
    SYNTH_NETLIST=$(CURDIR)/$(NETLIST) NUM_CORES=$(THREADS) $(FLOW_TOOL_VARS) \
    -o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan place cts grt route final ci-flow ci-layout early-signoff equivalence check-floorplan \
    check-floorplan-final check-floorplan-fails check-constraints-fails clean FORCE
.DEFAULT_GOAL := all
all: place

# =============================================================================
# Content stamps
# =============================================================================

# A stamp changes only when the content of its inputs does, so a stage is
# redone for an edit and not for a new date.
define content_stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Every variant runs the same stages after synthesis. The frozen variant
# synthesizes the frozen sources here, the others their own copies in their
# make includes.
ifneq ($(filter frozen main eco 143 compact 1p 1p_eco,$(VARIANT)),)

ifeq ($(VARIANT),frozen)
$(eval $(call content_stamp,synth,$(RTL_FILES) design.json $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk))
endif
$(eval $(call content_stamp,flow,$(NETLIST) $(FLOW_FILES)))
$(STAMPS)/flow.sha256: $(NETLIST)
$(eval $(call content_stamp,cts,$(CTS_FILES)))
$(eval $(call content_stamp,route,$(ROUTE_FILES)))
$(eval $(call content_stamp,detail,$(DETAIL_FILES)))
$(eval $(call content_stamp,final,$(FINAL_FILES)))

# =============================================================================
# Synthesis
# =============================================================================

synth: $(NETLIST)

ifeq ($(VARIANT),frozen)
$(NETLIST): $(STAMPS)/synth.sha256
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synth_run,$(SYNTH_DIR),$(SDC_FUNC),$(RTL_FILES)) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@
endif

# =============================================================================
# Layout through placement
# =============================================================================

# The flow starts from the project's netlist, so its own synthesis is skipped.
$(FLOW_DIR)/seeded: $(STAMPS)/flow.sha256 $(NETLIST)
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	touch $@

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(FLOW_DIR)/seeded
	$(FLOW) floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb
	$(FLOW) $(CURDIR)/$@

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(FLOW) place

# A DEF of each placed database, for sign-off's early run and the checks
$(FLOW_DIR)/%.def: $(RESULTS)/%.odb flow/write_def.tcl
	ODB_FILE=$< DEF_FILE=$@ $(call pnr_run,flow/write_def.tcl)

place: $(FLOW_DIR)/3_place.def $(REPORTS)/place_timing.txt

$(REPORTS)/place_timing.txt: $(RESULTS)/3_place.odb flow/report_timing.tcl
	ODB_FILE=$< REPORT_FILE=$@ $(call pnr_run,flow/report_timing.tcl)
	cat $@

# Picture of the placed layout, for the documents
doc/figures/placed.png: $(FLOW_DIR)/3_place.def scripts/placed_image.tcl
	DEF_FILE=$< IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/placed_image.tcl

# =============================================================================
# Clock tree, routing and final views
# =============================================================================

# Each stage starts from the saved database of the one before, and is redone
# when that database or its own hooks change.
cts: $(RESULTS)/4_cts.odb $(REPORTS)/cts_timing.txt

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha256
	$(FLOW) do-cts

grt: $(RESULTS)/5_1_grt.odb $(REPORTS)/grt_timing.txt

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha256
	$(FLOW) do-5_1_grt

route: $(RESULTS)/5_route.odb $(REPORTS)/route_timing.txt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/detail.sha256
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(FLOW) do-finish

# Timing of each stage with propagated clocks
$(REPORTS)/cts_timing.txt: $(RESULTS)/4_cts.odb flow/report_timing.tcl
	ODB_FILE=$< REPORT_FILE=$@ PARASITICS=placement $(call pnr_run,flow/report_timing.tcl)
	cat $@

$(REPORTS)/grt_timing.txt: $(RESULTS)/5_1_grt.odb flow/report_timing.tcl
	ODB_FILE=$< REPORT_FILE=$@ PARASITICS=global_routing $(call pnr_run,flow/report_timing.tcl)
	cat $@

$(REPORTS)/route_timing.txt: $(RESULTS)/5_route.odb flow/report_timing.tcl
	ODB_FILE=$< REPORT_FILE=$@ PARASITICS=extracted $(call pnr_run,flow/report_timing.tcl)
	cat $@

# The ECO stage runs on the routed database and writes the views that sign-off
# and the chip take: DEF, GDS and the final netlist.

final: $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v \
    $(REPORTS)/cts_timing.txt $(REPORTS)/grt_timing.txt $(REPORTS)/route_timing.txt

# One round in each mode, functional first
$(FINAL_DIR)/eco_func.odb: $(RESULTS)/6_final.odb $(STAMPS)/final.sha256
	mkdir -p $(FINAL_DIR)
	MODE=func ODB_IN=$< ODB_OUT=$@ REPORT_DIR=$(FINAL_DIR) $(call pnr_run,flow/eco.tcl) \
	    2>&1 | tee $(FINAL_DIR)/eco_func.log

ifeq ($(FINAL_HOLD_TCL),)
$(FINAL_ODB): $(FINAL_DIR)/eco_func.odb
	MODE=shift ODB_IN=$< ODB_OUT=$@ REPORT_DIR=$(FINAL_DIR) $(call pnr_run,flow/eco.tcl) \
	    2>&1 | tee $(FINAL_DIR)/eco_shift.log
	cat $(FINAL_DIR)/eco_func.txt $(FINAL_DIR)/eco_shift.txt
else
# A layout that sets FINAL_HOLD_TCL adds a third stage on the routed
# database, the hold pads that sign-off asked for (flow/hold/pads_1p.tcl).
$(FINAL_DIR)/eco_shift.odb: $(FINAL_DIR)/eco_func.odb
	MODE=shift ODB_IN=$< ODB_OUT=$@ REPORT_DIR=$(FINAL_DIR) $(call pnr_run,flow/eco.tcl) \
	    2>&1 | tee $(FINAL_DIR)/eco_shift.log

$(FINAL_ODB): $(FINAL_DIR)/eco_shift.odb
	ODB_IN=$< ODB_OUT=$@ REPORT_DIR=$(FINAL_DIR) $(call pnr_run,$(FINAL_HOLD_TCL)) \
	    2>&1 | tee $(FINAL_DIR)/eco_hold.log
	cat $(FINAL_DIR)/eco_func.txt $(FINAL_DIR)/eco_shift.txt
endif

# The GDS is streamed from the final DEF in the flow's own results folder,
# because the layer file finds its LEFs relative to the DEF. The kit draws pin
# shapes on the drawing datatype as well, so they need no copy for the DRC.
$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def
	cp $< $(RESULTS)/6_final.def
	$(FLOW) do-gds
	cp $(RESULTS)/6_final.gds $@

endif

$(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v: $(FINAL_ODB) flow/write_final.tcl
	ODB_FILE=$< DEF_FILE=$(FINAL_DIR)/$(TOP).def NETLIST_FILE=$(FINAL_DIR)/$(TOP).v \
	    $(call pnr_run,flow/write_final.tcl)

# Picture of the routed layout, full size and for the README
doc/figures/routed.png: $(FINAL_DIR)/$(TOP).def flow/layout_image.tcl
	DEF_FILE=$< IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/layout_image.tcl

doc/figures/routed_small.png: $(FINAL_DIR)/$(TOP).def flow/layout_image.tcl
	DEF_FILE=$< IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/layout_image.tcl

# =============================================================================
# Continuous integration: synthesis through global placement
# =============================================================================

# The global placement is legalized without repair for the keep-out checks.
$(FLOW_DIR)/3_3_place_gp.def: $(RESULTS)/3_3_place_gp.odb flow/write_def.tcl
	ODB_FILE=$< DEF_FILE=$@ LEGALIZE=1 $(call pnr_run,flow/write_def.tcl)

ci-flow: $(FLOW_DIR)/3_3_place_gp.def
	for mode in func shift; do \
	    if [ $$mode = func ]; then sdc=$(SDC_FUNC); else sdc=$(SDC_SHIFT); fi; \
	    MODE=$$mode SDC=$$sdc ODB_FILE=$(RESULTS)/3_3_place_gp.odb REPORT_DIR=$(REPORTS) \
	        $(call pnr_run,scripts/check_constraints.tcl) || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan DEF=$(FLOW_DIR)/3_3_place_gp.def

# Constraints and taps of the CI layout against the locked limits
early-signoff: $(FLOW_DIR)/3_3_place_gp.def
	signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/early$(REPORT_SUFFIX)

# Layout part of continuous integration, with the checks seen to fail
ci-layout: ci-flow equivalence check-constraints-fails check-floorplan-fails early-signoff

LAYOUT_STAGE ?= placed
CHECK_FLOW_CONFIG ?= flow/config.mk

check-floorplan:
	DEF_FILE=$(DEF) FLOW_CONFIG=$(CHECK_FLOW_CONFIG) LAYOUT_STAGE=$(LAYOUT_STAGE) $(FLOORPLAN_TARGETS) \
	    openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl \
	    2>&1 | tee $(basename $(DEF))_check.txt

# The final layout is held to the same rules, the starting utilization aside,
# so that no step after placement has moved a port register away.
check-floorplan-final: $(FINAL_DIR)/$(TOP).def
	$(MAKE) --no-print-directory check-floorplan DEF=$< LAYOUT_STAGE=routed

# The constraint check must reject a mode file that names a missing pin and
# leaves the alarm output without a budget.
check-constraints-fails: $(RESULTS)/3_3_place_gp.odb
	! MODE=func SDC=tests/cases/constraints_bad.sdc ODB_FILE=$< REPORT_DIR=$(FLOW_DIR) \
	    $(call pnr_run,scripts/check_constraints.tcl) | tee $(FLOW_DIR)/constraints_bad_check.txt
	grep -q "matches nothing" $(FLOW_DIR)/constraints_bad_check.txt
	grep -q "alarm" $(FLOW_DIR)/constraints_bad_check.txt

# The check must reject a layout that breaks the floorplan rules. The bad
# layout is derived from the CI layout by a script in tests/cases.
$(FLOW_DIR)/floorplan_bad.def: $(FLOW_DIR)/3_3_place_gp.def tests/cases/floorplan_bad.tcl
	DEF_IN=$< DEF_OUT=$@ openroad -exit -no_init tests/cases/floorplan_bad.tcl

check-floorplan-fails: $(FLOW_DIR)/floorplan_bad.def
	! $(MAKE) --no-print-directory check-floorplan DEF=$<
	for item in orientation/u_twid pin_strip/u_work1 macro_spacing/u_mask \
	            sram_supply/u_mask port/tap_epoch 'port_wire/tap_i\[3\]' aclk_crossings; do \
	    grep -q "^FAIL $$item" $(FLOW_DIR)/floorplan_bad_check.txt || exit 1; \
	done

# =============================================================================
# Equivalence of the CI netlist to the RTL
# =============================================================================

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down. The scan
# outputs are taken off both sides and the scan enable is held off.
EQUIV_DIR = $(realpath $(BUILD))/equiv$(REPORT_SUFFIX)

equivalence: $(RESULTS)/3_3_place_gp.odb $(NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	ODB_FILE=$(RESULTS)/3_3_place_gp.odb NETLIST_FILE=$(EQUIV_DIR)/in/net.v \
	    REMOVE_PORTS='scan_out*' $(call pnr_run,flow/write_netlist.tcl)
	$(call equiv_ref,$(EQUIV_DIR)/in/ref.v,$(RTL_FILES))
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call equiv_job,$(EQUIV_DIR)/job.yaml)
	$(call equiv_run,$(EQUIV_DIR))

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMPS)

# =============================================================================
# Model and own simulations
# =============================================================================

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

DIVIDER_FILES = rtl/sqm_clkrst.sv rtl/sqm_sync.sv rtl/sqm_clkmux.sv tests/divider_phase_tb.sv
DIVIDER_LIBS  = $(KIT_CELL_MODELS)/sg13g2_stdcell.v $(KIT_CELL_MODELS)/sg13g2_udp.v

# The divider must leave reset in the phase that the generated clocks assume.
divider-phase:
	mkdir -p $(BUILD)/divider
	$(call sim_unit,divider_phase_tb,$(DIVIDER_LIBS),$(DIVIDER_FILES),) \
	    2>&1 | tee $(BUILD)/divider/phase.log
	test "$$(grep -E '^(PASS|FAIL)$$' $(BUILD)/divider/phase.log | tail -1)" = PASS

divider-phase-fails:
	mkdir -p $(BUILD)/divider
	! $(call sim_unit,divider_phase_tb,$(DIVIDER_LIBS),$(DIVIDER_FILES),+bad_edge) \
	    > $(BUILD)/divider/bad.log 2>&1 || ! grep -qx PASS $(BUILD)/divider/bad.log
	grep -q "MISMATCH" $(BUILD)/divider/bad.log

# At a shared edge, registers on the divided clocks must take the value that
# clk registers held before it. The unit of commit eb723e5, whose divider
# updated in step with the clk registers, must fail.
ORDER_FILES = rtl/sqm_sync.sv rtl/sqm_clkmux.sv tests/crossing_order_tb.sv

crossing-order:
	mkdir -p $(BUILD)/order
	$(call sim_unit,crossing_order_tb,$(DIVIDER_LIBS),rtl/sqm_clkrst.sv $(ORDER_FILES),) \
	    2>&1 | tee $(BUILD)/order/order.log
	test "$$(grep -E '^(PASS|FAIL)$$' $(BUILD)/order/order.log | tail -1)" = PASS

crossing-order-fails:
	mkdir -p $(BUILD)/order
	! $(call sim_unit,crossing_order_tb,$(DIVIDER_LIBS),tests/cases/sqm_clkrst_eb723e5.sv $(ORDER_FILES),) \
	    > $(BUILD)/order/bad.log 2>&1 || ! grep -qx PASS $(BUILD)/order/bad.log
	grep -q "^ORDER clk_div2 register took" $(BUILD)/order/bad.log
	grep -q "^ORDER clk_div4 register took" $(BUILD)/order/bad.log

XCHECK = SIM_EXE="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS)" $(XCHECK_ROOT)tests/reset_xcheck.sh

# No control output is unknown after reset, on the RTL and the netlist.
reset-xcheck: $(NETLIST)
	XCHECK_DIR=$(BUILD)/xcheck $(XCHECK) rtl
	XCHECK_DIR=$(BUILD)/xcheck $(XCHECK) netlist $(NETLIST)

reset-xcheck-final: $(FINAL_DIR)/$(TOP).v
	XCHECK_DIR=$(FINAL_DIR)/xcheck $(XCHECK) netlist $<

reset-xcheck-fails: $(NETLIST)
	! XCHECK_DIR=$(BUILD)/xcheck/bad $(XCHECK) netlist $(NETLIST) +late_reset=4
	grep -q "control output unknown: awready x" $(BUILD)/xcheck/bad/netlist/sim.log
	! XCHECK_DIR=$(BUILD)/xcheck/bad $(XCHECK) netlist $(NETLIST) +x_input=s_axi_bready
	grep -q "bvalid x" $(BUILD)/xcheck/bad/netlist/sim.log

# =============================================================================
# Sign-off checks of function
# =============================================================================

function-signoff: eco-src
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# =============================================================================
# Continuous integration
# =============================================================================

ci: model-test cases-check bench-sim divider-phase divider-phase-fails crossing-order crossing-order-fails reset-xcheck reset-xcheck-fails function-signoff \
    eco-ci fixes-ci grade-ci compact-ci 1p-ci

.PHONY: model-test divider-phase divider-phase-fails crossing-order crossing-order-fails reset-xcheck reset-xcheck-final reset-xcheck-fails function-signoff ci

# =============================================================================
# Scan shift through every chain
# =============================================================================

SCAN_DIR    = $(FINAL_DIR)/scan
SCAN_CHAINS = $(RESULTS)/scan_chains.txt
SCAN_SHIFT  = SIM_EXE="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS)" tests/scan_shift.sh

# The shift runs on the final netlist, with the ECO's buffers in the chains.
scan-shift: $(FINAL_DIR)/$(TOP).v
	SCAN_DIR=$(SCAN_DIR) $(SCAN_SHIFT) $< $(SCAN_CHAINS)

scan-shift-fails: $(FINAL_DIR)/$(TOP).v
	! SCAN_DIR=$(SCAN_DIR)/bad $(SCAN_SHIFT) $< $(SCAN_CHAINS) +longer_chain=3
	grep -qE "^chain 3: .*, [1-9][0-9]* errors$$" $(SCAN_DIR)/bad/sim.log

# A database that is already stitched cannot be stitched again, so the bad
# case starts from the database before global placement.
scan-stitch-fails: $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(SCAN_DIR)
	! ODB_FILE=$(RESULTS)/3_2_place_iop.odb SCAN_CHAINS_FILE=$(abspath $(SCAN_DIR))/bad_chains.txt \
	    $(call pnr_run,tests/cases/scan_stitch_bad.tcl) > $(SCAN_DIR)/stitch_bad.txt 2>&1
	grep -q "SCE not on scan_en" $(SCAN_DIR)/stitch_bad.txt
	test ! -e $(SCAN_DIR)/bad_chains.txt

.PHONY: scan-shift scan-shift-fails scan-stitch-fails

# =============================================================================
# TopMetal2 stays free, and wide TopMetal2 lines keep their spacing
# =============================================================================

FINAL_GDS = $(FINAL_DIR)/$(TOP).gds

check-topmetal2: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/check_topmetal2.py $< | tee $(FINAL_DIR)/topmetal2.txt

check-topmetal2-fails:
	mkdir -p $(BUILD)/topmetal2
	$(PYTHON_EXE) tests/cases/topmetal2_bad.py $(BUILD)/topmetal2/topmetal2_bad.gds
	! $(PYTHON_EXE) scripts/check_topmetal2.py $(BUILD)/topmetal2/topmetal2_bad.gds --allow-shapes \
	    > $(BUILD)/topmetal2/topmetal2_bad.txt
	grep -q "^FAIL spacing at (6.00, 0.00)" $(BUILD)/topmetal2/topmetal2_bad.txt
	test "$$(grep -c '^FAIL spacing' $(BUILD)/topmetal2/topmetal2_bad.txt)" = 1

.PHONY: check-topmetal2 check-topmetal2-fails

# =============================================================================
# Testbench cases, generated by the model
# =============================================================================

cases:
	$(PYTHON) tests/make_cases.py --n-taps 24 --output tests/cases/bench

# The committed cases must be what the generator writes today.
cases-check:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	$(PYTHON) tests/make_cases.py --n-taps 24 --output $(BUILD)/cases
	diff -r $(BUILD)/cases tests/cases/bench

.PHONY: cases cases-check

# =============================================================================
# Reports of the final layout
# =============================================================================

# Excerpts of the worst paths of the last whole sign-off run, for runs/reports.
# RUN names the run in the reports that go to runs/reports.
RUN ?= local
worst-paths:
	$(PYTHON) scripts/worst_paths.py $(SIGNOFF_OUT)/timing $(RUN) \
	    $(COMMIT) runs/reports/worst_paths$(REPORT_SUFFIX).rst

.PHONY: worst-paths

# Every endpoint of a released layout in both modes at both corners, with
# sign-off's cell library and the kit's, from the parasitics of the last
# whole sign-off run, for the integration notes
release-endpoints: $(FINAL_ODB) grade/endpoints.tcl grade/endpoint_table.py
	$(call endpoint_runs,$<,$(SIGNOFF_OUT)/parasitics,$(FINAL_DIR)/endpoints,Final layout of $(CONFIG_NAME),$(SDC_FUNC))
	mkdir -p runs/reports && cp $(FINAL_DIR)/endpoints/endpoints.rst runs/reports/endpoints$(REPORT_SUFFIX).rst

.PHONY: release-endpoints

# Placed instances of the final layout by the step that added them
cell-breakdown: $(FINAL_DIR)/$(TOP).def
	$(PYTHON) scripts/cell_breakdown.py $< | tee $(FINAL_DIR)/cells.txt

.PHONY: cell-breakdown

# Sign-off's power of each instance grouped by kind of cell and the flops by
# unit, for the run records. It sums figures and judges nothing.
power-groups:
	$(PYTHON) scripts/power_groups.py $(SIGNOFF_OUT)/power/instances.tsv | tee $(FINAL_DIR)/power_groups.txt

# The layout tool's power estimate of a saved stage (STAGE=4_cts, 5_1_grt,
# ...), typical corner, default activities, to compare layouts before routing
STAGE ?= 4_cts
power-estimate: $(RESULTS)/$(STAGE).odb flow/power_estimate.tcl
	ODB_FILE=$< PARASITICS=$(if $(filter 3_%,$(STAGE)),placement,$(if $(filter 5_1%,$(STAGE)),global_routing,placement)) \
	    $(if $(filter 3_%,$(STAGE)),,CLOCK_TREE_BUILT=1) REPORT_FILE=$(REPORTS)/power_$(STAGE).txt \
	    $(call pnr_run,flow/power_estimate.tcl)
	cat $(REPORTS)/power_$(STAGE).txt

.PHONY: power-groups power-estimate

# =============================================================================
# Every testbench run in the four-state simulator
# =============================================================================

KIT_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.split()[0][6:] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

$(BUILD)/bench/files.f: design.json
	mkdir -p $(@D)
	{ echo +define+FUNCTIONAL; \
	  for model in sg13g2_stdcell.v sg13g2_udp.v; do echo $(KIT_CELL_MODELS)/$$model; done; \
	  for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	               RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	               RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v; do \
	      echo $(KIT_SRAM_MODELS)/$$model; done; \
	  echo $(RTL_FILES) tb/sqm_tb.sv | tr ' ' '\n'; } > $@

# A run fails on a non-zero exit as well, because the simulator reports a
# failed assertion and carries on to the bench's own verdict.
bench-sim: $(BUILD)/bench/files.f
	failed=""; \
	for run in $(BENCH_RUNS); do \
	    if $(call sim_list,sqm_tb,$<,+test=$$run) > $(BUILD)/bench/$$run.log 2>&1 \
	        && test "$$(tail -1 $(BUILD)/bench/$$run.log)" = "BENCH PASS"; then \
	        echo "PASS $$run"; \
	    else \
	        echo "FAIL $$run"; \
	        failed="$$failed $$run"; \
	    fi; \
	done; \
	test -z "$$failed"

.PHONY: bench-sim

# =============================================================================
# Whole sign-off from a clean checkout
# =============================================================================

# Six configurations are signed off on four layouts: the 117.6 MHz grade as
# the block's own level and as the level of release 1.3, the 143.22 MHz
# grade, whose frozen slot is the 117.6 MHz layout's, the compact derivative,
# and the derivative with single-port capture banks as its own level and as
# the level of release 1.7. In each, the command judges the final layout and
# the project's own scripts cover what it does not measure. Every step runs,
# and the target fails if any did. The hand-off views are built ahead of the
# run, which compares the committed views with them.
SIGNOFF_OUT = $(BUILD)/signoff/$(CONFIG_NAME)

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

SIGNOFF_CHECKS_frozen = clock-table clock-table-fails scan-shift scan-shift-fails reset-xcheck \
    reset-xcheck-final divider-phase crossing-order crossing-order-fails check-floorplan-final \
    check-topmetal2 check-topmetal2-fails bench-sim handoff-fails cell-breakdown power-groups worst-paths \
    release-endpoints
SIGNOFF_CHECKS_main = handoff-fails
SIGNOFF_CHECKS_eco = clock-table clock-table-fails scan-shift scan-shift-fails eco-reset-xcheck \
    reset-xcheck-final divider-phase crossing-order eco-check-floorplan check-floorplan-final check-topmetal2 \
    eco-model-test eco-cases-check eco-bench-sim fixes-tests handoff-fails cell-breakdown power-groups worst-paths \
    release-endpoints
SIGNOFF_CHECKS_143 = clock-table clock-table-fails clock-slew clock-slew-fails scan-shift scan-shift-fails grade-reset-xcheck \
    reset-xcheck-final divider-phase crossing-order grade-check-floorplan check-floorplan-final \
    check-topmetal2 handoff-fails cell-breakdown power-groups worst-paths grade-endpoints
SIGNOFF_CHECKS_compact = clock-table clock-table-fails clock-slew clock-slew-fails scan-shift scan-shift-fails \
    compact-reset-xcheck reset-xcheck-final divider-phase crossing-order compact-check-floorplan \
    check-floorplan-final check-topmetal2 handoff-fails cell-breakdown power-groups worst-paths \
    compact-endpoints compact-first-tree tree-levels tree-levels-fails

SIGNOFF_CHECKS_1p = clock-table clock-table-fails clock-slew clock-slew-fails scan-shift scan-shift-fails \
    1p-reset-xcheck reset-xcheck-final divider-phase crossing-order 1p-port-order 1p-port-order-fails \
    1p-port-conflict-fails 1p-port-word-fails 1p-port-modes \
    1p-check-floorplan check-floorplan-final check-topmetal2 handoff-fails cell-breakdown power-groups \
    worst-paths 1p-endpoints 1p-first-tree 1p-tree-levels 1p-tree-levels-fails

SIGNOFF_CHECKS_1p_eco = 1p-eco-reset-xcheck 1p-eco-port-order 1p-eco-port-modes 1p-eco-model-test \
    1p-eco-cases-check 1p-eco-bench-sim handoff-fails

# SIGNOFF_VARIANTS=compact signs off one configuration alone.
SIGNOFF_VARIANTS ?= main eco 143 compact 1p 1p_eco

signoff:
	status=0; \
	for variant in $(SIGNOFF_VARIANTS); do \
	    $(MAKE) --no-print-directory signoff-one VARIANT=$$variant || status=1; \
	done; \
	exit $$status

signoff-one: final
	status=0; \
	$(MAKE) --no-print-directory handoff || { echo "FAIL handoff"; status=1; }; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS_$(VARIANT)); do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

.PHONY: signoff signoff-one

# =============================================================================
# Hand-off views
# =============================================================================

HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_MODES   = func shift
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_CASES   = $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_SPEF    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_TEXT    = $(HANDOFF_DIR)/$(TOP).lef \
    $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/$(TOP)_$(case).sdc $(HANDOFF_DIR)/$(TOP)_$(case).lib)
HANDOFF_VIEWS   = $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEF) $(HANDOFF_TEXT)
HANDOFF_READS   = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/$(case).read)
HANDOFF_CHECK   = $(PYTHON_EXE) scripts/check_handoff.py --top $(TOP) --rtl rtl/$(TOP).sv \
    --config $(CONFIG) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS)

# Name and corner of a case such as func_slow_1p08V_125C
case_mode   = $(firstword $(subst _, ,$(1)))
case_corner = $(patsubst $(call case_mode,$(1))_%,%,$(1))

# The views are remade when the final layout or their own scripts change in
# content, and the files name the layout by the digest of its DEF.
HANDOFF_INPUTS = $(FINAL_ODB) $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).gds \
    $(SDC_FUNC) $(SDC_SHIFT) flow/handoff_spef.tcl flow/handoff_sdc.tcl flow/handoff_lib.tcl \
    flow/handoff_lef.tcl scripts/check_handoff_sdc.tcl
HANDOFF_STAMP = $(STAMPS)/handoff$(REPORT_SUFFIX).sha256
$(eval $(call content_stamp,handoff$(REPORT_SUFFIX),$(HANDOFF_INPUTS)))
$(HANDOFF_STAMP): $(HANDOFF_INPUTS)
LAYOUT_DIGEST = $(shell sha256sum $(FINAL_DIR)/$(TOP).def | cut -c1-12)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_READS)
	$(HANDOFF_CHECK) --dir $(HANDOFF_DIR) | tee $(HANDOFF_DIR)/check.txt

# Copies of the text views for the repository; make rebuilt compares them
# The frozen release 1.2 layout is only the slot's reference, and views/
# holds the block's own level.
views: handoff
	test "$(VARIANT)" != frozen || { echo "views: the frozen layout has no committed views"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_TEXT) $(VIEWS_DIR)/

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_STAMP)
	mkdir -p $(@D) && cp $(FINAL_DIR)/$(TOP).gds $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_STAMP)
	mkdir -p $(@D) && cp $(FINAL_DIR)/$(TOP).v $@

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_WORK)
	ODB_FILE=$(FINAL_ODB) LEF_FILE=$@ LAYOUT_DIGEST=$(LAYOUT_DIGEST) \
	    $(call pnr_run,flow/handoff_lef.tcl) 2>&1 | tee $(HANDOFF_WORK)/lef.log

# Parasitics of every corner, extracted once from the routed database
$(HANDOFF_SPEF) &: $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_WORK)
	ODB_FILE=$(FINAL_ODB) SPEF_DIR=$(HANDOFF_DIR) TOP=$(TOP) \
	    $(call pnr_run,flow/handoff_spef.tcl) 2>&1 | tee $(HANDOFF_WORK)/spef.log

# Constraints of each mode at each corner, from the block's own mode file as
# sign-off reads it, with the port paths that they give for the comparison.
# The timer of sign-off measures them, because the layout tool counts the
# SRAMs among the registers that set the mean clock arrival.
$(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_WORK)/%.record &: $(HANDOFF_STAMP) $(HANDOFF_SPEF)
	mkdir -p $(HANDOFF_WORK)
	MODE=$(call case_mode,$*) CORNER=$(call case_corner,$*) TOP=$(TOP) \
	    DEF_FILE=$(FINAL_DIR)/$(TOP).def SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$(call case_corner,$*).spef \
	    SDC_IN=$(if $(filter func,$(call case_mode,$*)),$(SDC_FUNC),$(SDC_SHIFT)) SDC_OUT=$(HANDOFF_DIR)/$(TOP)_$*.sdc \
	    RECORD_FILE=$(HANDOFF_WORK)/$*.record LAYOUT_DIGEST=$(LAYOUT_DIGEST) \
	    openroad -exit -no_init -threads $(THREADS) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$*.sdc.log 2>&1
	test -s $(HANDOFF_WORK)/$*.record

# Each timing view is written in a session of its own, from its hand-off
# constraints without their input drivers. A shift view takes the divider
# flops from the functional view of its corner.
$(HANDOFF_WORK)/%_model.sdc: $(HANDOFF_DIR)/$(TOP)_%.sdc
	grep -v '^set_driving_cell' $< > $@

.SECONDARY: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/$(case)_model.sdc)

$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_WORK)/%.sinks &: $(HANDOFF_WORK)/%_model.sdc $(HANDOFF_SPEF)
	MODE=$(call case_mode,$*) CORNER=$(call case_corner,$*) TOP=$(TOP) ODB_FILE=$(FINAL_ODB) \
	    SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$(call case_corner,$*).spef SDC_FILE=$< \
	    HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP)_$*.sdc LIB_FILE=$(HANDOFF_DIR)/$(TOP)_$*.lib \
	    SINKS_FILE=$(HANDOFF_WORK)/$*.sinks LAYOUT_DIGEST=$(LAYOUT_DIGEST) \
	    $(if $(filter shift,$(call case_mode,$*)),DIVIDER_FILE=$(HANDOFF_WORK)/func_$(call case_corner,$*).sinks) \
	    $(call pnr_run,flow/handoff_lib.tcl) > $(HANDOFF_WORK)/$*.lib.log 2>&1
	test -s $(HANDOFF_WORK)/$*.sinks

$(foreach corner,$(HANDOFF_CORNERS),$(eval \
    $(HANDOFF_DIR)/$(TOP)_shift_$(corner).lib: $(HANDOFF_WORK)/func_$(corner).sinks))

# Each hand-off SDC is read with the views and the kit's libraries alone. The
# log is judged by the check, so a session that stops still leaves one.
# $(call sdc_read,CASE,DIR) reads DIR/TOP_CASE.sdc into DIR/work.
sdc_read = CORNER=$(call case_corner,$(1)) TOP=$(TOP) NETLIST_FILE=$(HANDOFF_DIR)/$(TOP).v \
    SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$(call case_corner,$(1)).spef SDC_FILE=$(2)/$(TOP)_$(1).sdc \
    SLACK_FILE=$(2)/work/$(1).slack \
    openroad -exit -no_init -threads $(THREADS) scripts/check_handoff_sdc.tcl \
    > $(2)/work/$(1).read 2>&1 || echo "HANDOFF SDC EXIT $$?" >> $(2)/work/$(1).read

$(HANDOFF_WORK)/%.read $(HANDOFF_WORK)/%.slack &: $(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEF)
	$(call sdc_read,$*,$(HANDOFF_DIR))
	touch $(HANDOFF_WORK)/$*.slack

# The check must reject views that lack a corner's clock latency, a port, the
# ground pin, a scan arc or a generator header, a clock tree path set by the
# divider flops, an SDC that needs sign-off's sdc.tcl or names a missing
# port, and one whose reference figure is 0.1 ns late. Two clk fall values
# 0.01 ps past the bounds of the clock tree paths must fail, and two 0.01 ps
# inside them must pass. The bad views are derived by a script in tests/cases.
HANDOFF_BAD = $(HANDOFF_DIR)/bad
BAD_SDC     = shift_typ_1p20V_25C
BAD_FIGURE  = func_fast_1p32V_m40C

handoff-fails: handoff tests/cases/handoff_bad.py tests/cases/handoff_bad.sdc
	rm -rf $(HANDOFF_BAD)
	$(PYTHON) tests/cases/handoff_bad.py $(HANDOFF_DIR) $(HANDOFF_BAD) $(TOP) $(BAD_SDC) $(BAD_FIGURE)
	cp tests/cases/handoff_bad.sdc $(HANDOFF_BAD)/$(TOP)_$(BAD_SDC).sdc
	$(call sdc_read,$(BAD_SDC),$(HANDOFF_BAD))
	$(call sdc_read,$(BAD_FIGURE),$(HANDOFF_BAD))
	! $(HANDOFF_CHECK) --dir $(HANDOFF_BAD) > $(HANDOFF_DIR)/bad_check.txt
	grep -q "^FAIL liberty/func_fast_1p32V_m40C/latency_clk: no max_clock_tree_path cell_rise" \
	    $(HANDOFF_DIR)/bad_check.txt
	grep -q "^FAIL liberty/func_fast_1p32V_m40C/ports: port alarm missing" $(HANDOFF_DIR)/bad_check.txt
	grep -q "^FAIL liberty/func_slow_1p08V_125C/latency_clk: min clock tree path is set by the divider flop" \
	    $(HANDOFF_DIR)/bad_check.txt
	grep -q "^FAIL liberty/func_typ_1p20V_25C/tree_paths_clk: max_clock_tree_path cell_fall at slew 0 ns: .*, bound 0.500 ps$$" \
	    $(HANDOFF_DIR)/bad_check.txt
	grep -q "^FAIL liberty/func_typ_1p20V_25C/tree_paths_clk: min_clock_tree_path cell_fall at slew 2\.5[0-9]* ns: " \
	    $(HANDOFF_DIR)/bad_check.txt
	test $$(grep -c "^FAIL liberty/func_typ_1p20V_25C/tree_paths_clk: " $(HANDOFF_DIR)/bad_check.txt) -eq 2
	grep -q "^FAIL liberty/shift_slow_1p08V_125C/scan_arcs: scan_in\[3\] has no setup_rising arc on scan_clk" \
	    $(HANDOFF_DIR)/bad_check.txt
	grep -q "^FAIL liberty/func_typ_1p20V_25C/header: no generator line" $(HANDOFF_DIR)/bad_check.txt
	grep -q "^FAIL lef/supply_ground: no GROUND pin on TopMetal1" $(HANDOFF_DIR)/bad_check.txt
	grep -q "^FAIL spef/typ_1p20V_25C: .* is empty" $(HANDOFF_DIR)/bad_check.txt
	grep -q "^FAIL sdc/$(BAD_SDC)/text: sources /opt/signoff/sdc.tcl" $(HANDOFF_DIR)/bad_check.txt
	grep -q "^FAIL sdc/$(BAD_SDC)/read: .*invalid command name \"at_mean_arrival\"" $(HANDOFF_DIR)/bad_check.txt
	grep -q "^FAIL sdc/$(BAD_SDC)/read: .*port 'alarm_out' not found" $(HANDOFF_DIR)/bad_check.txt
	grep -q "^FAIL sdc/$(BAD_FIGURE)/slacks: from setup .*: slack .* ns with the block's constraints" \
	    $(HANDOFF_DIR)/bad_check.txt
	! grep -q "^FAIL sdc/$(BAD_FIGURE)/\(text\|read\)" $(HANDOFF_DIR)/bad_check.txt
	grep -q "^HANDOFF FAIL" $(HANDOFF_DIR)/bad_check.txt

# Metal density of the block, which has no fill, by the kit's density deck.
# The figures go into the integration notes; the deck judges the chip, so its
# report of violations is expected here, and any other failure stops.
KIT_DRC_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DENSITY_DIR = $(abspath $(HANDOFF_DIR))/density

handoff-density: $(HANDOFF_DIR)/$(TOP).gds
	rm -rf $(DENSITY_DIR) && mkdir -p $(DENSITY_DIR)
	cd $(KIT_DRC_DIR) && $(PYTHON_EXE) run_drc.py --path=$(abspath $<) --topcell=$(TOP) --density_only \
	    --density_thr=$(THREADS) --run_dir=$(DENSITY_DIR) > $(DENSITY_DIR)/run.log 2>&1 \
	    || grep -q "Violations were detected" $(DENSITY_DIR)/run.log
	grep -h -E "(Area|Density %) +=" $(DENSITY_DIR)/*_density.log | sed 's/^.*) : //' \
	    > $(HANDOFF_DIR)/density.txt
	grep -o "<category>[^<]*</category>" $(DENSITY_DIR)/*_density.lyrdb | sed "s/<[^>]*>//g; s/'//g" \
	    | sort | uniq -c | sed 's/^ */markers /' >> $(HANDOFF_DIR)/density.txt
	cat $(HANDOFF_DIR)/density.txt
	test "$$(grep -c 'Density %' $(HANDOFF_DIR)/density.txt)" -ge 7

.PHONY: handoff handoff-fails handoff-density views

# =============================================================================
# Clock insertion delay and skew
# =============================================================================

# The table reads the routed database of the final layout with the hand-off
# extraction of each corner, and its report is kept in runs/reports with the
# layout's digest, the run (RUN=name) and the commit.
CLOCK_TABLE_DIR = $(FINAL_DIR)/clocktable

clock-table: $(FINAL_ODB) $(HANDOFF_SPEF) scripts/clock_table.tcl
	mkdir -p $(CLOCK_TABLE_DIR) runs/reports
	status=0; \
	ODB_FILE=$(FINAL_ODB) SDC=$(SDC_FUNC) SPEF_SLOW=$(HANDOFF_DIR)/$(TOP)_slow_1p08V_125C.spef \
	    SPEF_FAST=$(HANDOFF_DIR)/$(TOP)_fast_1p32V_m40C.spef REPORT_DIR=$(CLOCK_TABLE_DIR)/table \
	    LAYOUT_DIGEST=$(LAYOUT_DIGEST) RUN_NAME=$(RUN) COMMIT=$(COMMIT) \
	    $(call pnr_run,scripts/clock_table.tcl) > $(CLOCK_TABLE_DIR)/table.txt 2>&1 || status=1; \
	cat $(CLOCK_TABLE_DIR)/table.txt; \
	grep -q "^clock_table: " $(CLOCK_TABLE_DIR)/table.txt || status=1; \
	test -s $(CLOCK_TABLE_DIR)/table/clock_table.rst \
	    && cp $(CLOCK_TABLE_DIR)/table/clock_table.rst runs/reports/clock_table$(REPORT_SUFFIX).rst; \
	exit $$status

# The table must reject aclk delivered 3 ns after clk.
clock-table-fails: $(RESULTS)/4_cts.odb scripts/clock_table.tcl tests/cases/clock_table_bad.sdc
	mkdir -p $(BUILD)/clocktable
	! ODB_FILE=$< SDC=tests/cases/clock_table_bad.sdc REPORT_DIR=$(BUILD)/clocktable/bad \
	    $(call pnr_run,scripts/clock_table.tcl) | tee $(BUILD)/clocktable/bad.txt
	grep -q "^FAIL crossing clk to aclk slow" $(BUILD)/clocktable/bad.txt
	grep -q "^FAIL crossing aclk to clk slow" $(BUILD)/clocktable/bad.txt

.PHONY: clock-table clock-table-fails

# =============================================================================
# Clock slew
# =============================================================================

# Slew at every pin of the clock network of the final layout, both modes at
# both corners, one corner a session, with the hand-off extraction. The limit
# is 3% of the shortest period of the mode's clocks (specification,
# section 8).
CLOCK_SLEW_DIR     = $(FINAL_DIR)/clockslew
CLOCK_SLEW_SPEF_slow = $(HANDOFF_DIR)/$(TOP)_slow_1p08V_125C.spef
CLOCK_SLEW_SPEF_fast = $(HANDOFF_DIR)/$(TOP)_fast_1p32V_m40C.spef

# $(call clock_slew_run,MODE,CORNER,LIMIT,REPORT): with a limit of its own
clock_slew_run = MODE=$(1) CORNER=$(2) CLOCK_SLEW_LIMIT=$(3) ODB_FILE=$(FINAL_ODB) \
    SPEF_FILE=$(CLOCK_SLEW_SPEF_$(2)) SDC_FILE=$(if $(filter func,$(1)),$(SDC_FUNC),$(SDC_SHIFT)) \
    REPORT_FILE=$(4) $(call pnr_run,scripts/clock_slew.tcl) > $(4:.txt=.log) 2>&1

clock-slew: $(FINAL_ODB) $(HANDOFF_SPEF) scripts/clock_slew.tcl
	mkdir -p $(CLOCK_SLEW_DIR)
	status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        report=$(CLOCK_SLEW_DIR)/$${mode}_$$corner.txt; \
	        rm -f $$report; \
	        MODE=$$mode CORNER=$$corner ODB_FILE=$(FINAL_ODB) \
	            SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$$(case $$corner in slow) echo slow_1p08V_125C;; fast) echo fast_1p32V_m40C;; esac).spef \
	            SDC_FILE=$$(if [ $$mode = func ]; then echo $(SDC_FUNC); else echo $(SDC_SHIFT); fi) \
	            REPORT_FILE=$$report $(call pnr_run,scripts/clock_slew.tcl) \
	            > $(CLOCK_SLEW_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	        tail -2 $$report 2>/dev/null || echo "no report for $$mode $$corner"; \
	        grep -qx "CLOCK SLEW PASS" $$report 2>/dev/null || status=1; \
	    done; \
	done; \
	exit $$status

# The check must fail where a limit of 100 ps is under the trees' slews.
clock-slew-fails: $(FINAL_ODB) $(HANDOFF_SPEF) scripts/clock_slew.tcl
	mkdir -p $(CLOCK_SLEW_DIR)
	$(call clock_slew_run,func,slow,0.100,$(CLOCK_SLEW_DIR)/bad.txt)
	grep -qx "CLOCK SLEW FAIL" $(CLOCK_SLEW_DIR)/bad.txt
	grep -q "^FAIL .* ns$$" $(CLOCK_SLEW_DIR)/bad.txt

.PHONY: clock-slew clock-slew-fails
include eco/eco.mk
include grade/grade.mk
include compact/compact.mk
include 1p/1p.mk
include eco/1p/eco.mk
include fixes/fixes.mk

# Level manakin_sqm_1p_eco signs off the derivative's layout with its own
# copy of the sources, which no stage of that layout builds.
ifeq ($(VARIANT),1p_eco)
signoff-one: $(E17_STAMPS)/1p_eco_src.sha256
endif
