# -----------------------------------------------------------------------------
# Makefile  Synthesis and layout of manakin_sqm
# -----------------------------------------------------------------------------

include tools/tools.mk

SHELL  := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
TOP     = manakin_sqm

BUILD     = build
STAMPS    = $(BUILD)/stamps
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR  = $(BUILD)/flow
RESULTS   = $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/base
REPORTS   = $(FLOW_DIR)/reports/ihp-sg13g2/$(TOP)/base

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC   = constraints/func.sdc
SDC_SHIFT  = constraints/shift.sdc
NETLIST    = $(SYNTH_DIR)/$(TOP).v

# Hooks of the stages after placement have their own stamps, so that an edit
# there restarts the flow from that stage.
CTS_FILES   = flow/clock_roots.tcl flow/clock_balance.tcl
ROUTE_FILES = flow/global_route.tcl
DETAIL_FILES = flow/decap.tcl
FINAL_FILES = flow/eco.tcl
TOOL_FILES  = flow/write_def.tcl flow/write_netlist.tcl flow/write_final.tcl \
    flow/report_timing.tcl flow/layout_image.tcl flow/handoff_lef.tcl flow/handoff_lib.tcl
FLOW_FILES  = flow/config.mk $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk \
    $(filter-out $(CTS_FILES) $(ROUTE_FILES) $(DETAIL_FILES) $(FINAL_FILES) $(TOOL_FILES),$(wildcard flow/*.tcl))
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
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

$(eval $(call content_stamp,synth,$(RTL_FILES) design.json $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk))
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

$(NETLIST): $(STAMPS)/synth.sha256
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synth_run,$(SYNTH_DIR),$(SDC_FUNC),$(RTL_FILES)) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@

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
FINAL_DIR = $(BUILD)/final
FINAL_ODB = $(FINAL_DIR)/$(TOP).odb

final: $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v \
    $(REPORTS)/cts_timing.txt $(REPORTS)/grt_timing.txt $(REPORTS)/route_timing.txt

# One round in each mode, functional first
$(FINAL_DIR)/eco_func.odb: $(RESULTS)/6_final.odb $(STAMPS)/final.sha256
	mkdir -p $(FINAL_DIR)
	MODE=func ODB_IN=$< ODB_OUT=$@ REPORT_DIR=$(FINAL_DIR) $(call pnr_run,flow/eco.tcl) \
	    2>&1 | tee $(FINAL_DIR)/eco_func.log

$(FINAL_ODB): $(FINAL_DIR)/eco_func.odb
	MODE=shift ODB_IN=$< ODB_OUT=$@ REPORT_DIR=$(FINAL_DIR) $(call pnr_run,flow/eco.tcl) \
	    2>&1 | tee $(FINAL_DIR)/eco_shift.log
	cat $(FINAL_DIR)/eco_func.txt $(FINAL_DIR)/eco_shift.txt

$(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v: $(FINAL_ODB) flow/write_final.tcl
	ODB_FILE=$< DEF_FILE=$(FINAL_DIR)/$(TOP).def NETLIST_FILE=$(FINAL_DIR)/$(TOP).v \
	    $(call pnr_run,flow/write_final.tcl)

# The GDS is streamed from the final DEF in the flow's own results folder,
# because the layer file finds its LEFs relative to the DEF. The kit draws pin
# shapes on the drawing datatype as well, so they need no copy for the DRC.
$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def
	cp $< $(RESULTS)/6_final.def
	$(FLOW) do-gds
	cp $(RESULTS)/6_final.gds $@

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
	    MODE=$$mode ODB_FILE=$(RESULTS)/3_3_place_gp.odb REPORT_DIR=$(REPORTS) \
	        $(call pnr_run,scripts/check_constraints.tcl) || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan DEF=$(FLOW_DIR)/3_3_place_gp.def

# Constraints and taps of the CI layout against the locked limits
early-signoff: $(FLOW_DIR)/3_3_place_gp.def
	signoff run signoff/$(TOP).toml --early $< --out $(BUILD)/signoff/early

# Layout part of continuous integration, with the checks seen to fail
ci-layout: ci-flow equivalence check-constraints-fails check-floorplan-fails early-signoff

LAYOUT_STAGE ?= placed

check-floorplan:
	DEF_FILE=$(DEF) FLOW_CONFIG=flow/config.mk LAYOUT_STAGE=$(LAYOUT_STAGE) \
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
EQUIV_DIR = $(realpath $(BUILD))/equiv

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

XCHECK = SIM_EXE="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS)" tests/reset_xcheck.sh

# No control output is unknown after reset, on the RTL and the netlist.
reset-xcheck: $(NETLIST)
	XCHECK_DIR=$(BUILD)/xcheck $(XCHECK) rtl
	XCHECK_DIR=$(BUILD)/xcheck $(XCHECK) netlist $(NETLIST)

reset-xcheck-final: $(FINAL_DIR)/$(TOP).v
	XCHECK_DIR=$(BUILD)/xcheck/final $(XCHECK) netlist $<

reset-xcheck-fails: $(NETLIST)
	! XCHECK_DIR=$(BUILD)/xcheck/bad $(XCHECK) netlist $(NETLIST) +late_reset=4
	grep -q "control output unknown: awready x" $(BUILD)/xcheck/bad/netlist/sim.log
	! XCHECK_DIR=$(BUILD)/xcheck/bad $(XCHECK) netlist $(NETLIST) +x_input=s_axi_bready
	grep -q "bvalid x" $(BUILD)/xcheck/bad/netlist/sim.log

# =============================================================================
# Sign-off checks of function
# =============================================================================

function-signoff:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# =============================================================================
# Continuous integration
# =============================================================================

ci: model-test cases-check bench-sim divider-phase divider-phase-fails reset-xcheck reset-xcheck-fails function-signoff ci-layout

.PHONY: model-test divider-phase divider-phase-fails reset-xcheck reset-xcheck-final reset-xcheck-fails function-signoff ci

# =============================================================================
# Scan shift through every chain
# =============================================================================

SCAN_DIR    = $(BUILD)/scan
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

FINAL_GDS = $(BUILD)/final/$(TOP).gds

check-topmetal2: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/check_topmetal2.py $< | tee $(BUILD)/final/topmetal2.txt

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
# Clock insertion delay and skew
# =============================================================================

# The table reads the sign-off's own extraction at each corner, so it runs
# after a whole sign-off run of the final layout.
SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)

clock-table: $(FINAL_DIR)/$(TOP).def scripts/clock_table.tcl
	mkdir -p $(BUILD)/clocktable
	DEF_FILE=$< SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	    REPORT_DIR=$(BUILD)/clocktable/table \
	    $(call pnr_run,scripts/clock_table.tcl) | tee $(BUILD)/clocktable/table.txt

# The table must reject aclk delivered 3 ns after clk.
clock-table-fails: $(RESULTS)/4_cts.odb scripts/clock_table.tcl tests/cases/clock_table_bad.sdc
	mkdir -p $(BUILD)/clocktable
	! ODB_FILE=$< SDC=tests/cases/clock_table_bad.sdc REPORT_DIR=$(BUILD)/clocktable/bad \
	    $(call pnr_run,scripts/clock_table.tcl) | tee $(BUILD)/clocktable/bad.txt
	grep -q "^FAIL crossing clk to aclk slow" $(BUILD)/clocktable/bad.txt
	grep -q "^FAIL crossing aclk to clk slow" $(BUILD)/clocktable/bad.txt

.PHONY: clock-table clock-table-fails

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

bench-sim: $(BUILD)/bench/files.f
	for run in $(BENCH_RUNS); do \
	    $(call sim_list,sqm_tb,$<,+test=$$run) > $(BUILD)/bench/$$run.log 2>&1; \
	    test "$$(tail -1 $(BUILD)/bench/$$run.log)" = "BENCH PASS" || { echo "FAIL $$run"; exit 1; }; \
	    echo "PASS $$run"; \
	done

.PHONY: bench-sim

# =============================================================================
# Whole sign-off from a clean checkout
# =============================================================================

# The command judges the final layout; the project's own scripts then cover
# what it does not measure. Every step runs, and the target fails if any did.
signoff: final
	status=0; \
	signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT) || status=1; \
	for check in clock-table clock-table-fails scan-shift scan-shift-fails reset-xcheck \
	             reset-xcheck-final divider-phase check-floorplan-final check-topmetal2 check-topmetal2-fails bench-sim \
	             handoff handoff-fails; do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

.PHONY: signoff

# =============================================================================
# Hand-off views
# =============================================================================

HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_CORNERS = slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
HANDOFF_VIEWS   = $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .v .lef _func.sdc _shift.sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_CHECK   = $(PYTHON) scripts/check_handoff.py --top $(TOP) --rtl rtl/$(TOP).sv \
    --corners $(HANDOFF_CORNERS)

handoff: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) --dir $(HANDOFF_DIR) | tee $(HANDOFF_DIR)/check.txt

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).gds
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_DIR)/$(TOP).v
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/%.sdc
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/$(TOP).lef: $(FINAL_ODB) flow/handoff_lef.tcl
	mkdir -p $(@D)
	ODB_FILE=$< LEF_FILE=$@ $(call pnr_run,flow/handoff_lef.tcl) 2>&1 | tee $(HANDOFF_DIR)/lef.log

# The timing views take the functional mode without its input drivers.
$(HANDOFF_DIR)/func_model.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Each corner is written in a session of its own. Sign-off's extraction is
# taken only when sign-off ran on this same layout, and otherwise the script
# extracts the layout itself.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(FINAL_ODB) $(FINAL_DIR)/$(TOP).def $(HANDOFF_DIR)/func_model.sdc \
    flow/handoff_lib.tcl
	rm -f $(HANDOFF_DIR)/$(TOP)_$*.spef
	if cmp -s $(SIGNOFF_OUT)/layout/final.def $(FINAL_DIR)/$(TOP).def && \
	   test -s $(SIGNOFF_OUT)/parasitics/$*.spef; then \
	    cp $(SIGNOFF_OUT)/parasitics/$*.spef $(HANDOFF_DIR)/$(TOP)_$*.spef; \
	fi
	CORNER=$(firstword $(subst _, ,$*)) ODB_FILE=$(FINAL_ODB) SDC_FILE=$(HANDOFF_DIR)/func_model.sdc \
	    SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$*.spef LIB_FILE=$@ \
	    $(call pnr_run,flow/handoff_lib.tcl) 2>&1 | tee $(HANDOFF_DIR)/$*.log

# The check must reject views that lack a corner's clock latency, a port and
# the ground pin. The bad views are derived by a script in tests/cases.
handoff-fails: handoff tests/cases/handoff_bad.py
	rm -rf $(HANDOFF_DIR)/bad
	$(PYTHON) tests/cases/handoff_bad.py $(HANDOFF_DIR) $(HANDOFF_DIR)/bad $(TOP)
	! $(HANDOFF_CHECK) --dir $(HANDOFF_DIR)/bad > $(HANDOFF_DIR)/bad_check.txt
	grep -q "^FAIL liberty/fast_1p32V_m40C/latency_clk: no max_clock_tree_path cell_rise" \
	    $(HANDOFF_DIR)/bad_check.txt
	grep -q "^FAIL liberty/fast_1p32V_m40C/ports: port alarm missing" $(HANDOFF_DIR)/bad_check.txt
	grep -q "^FAIL lef/supply_ground: no GROUND pin on TopMetal1" $(HANDOFF_DIR)/bad_check.txt
	grep -q "^FAIL spef/typ_1p20V_25C: .* is empty" $(HANDOFF_DIR)/bad_check.txt
	grep -q "^HANDOFF FAIL" $(HANDOFF_DIR)/bad_check.txt

.PHONY: handoff handoff-fails
