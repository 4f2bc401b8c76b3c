# -----------------------------------------------------------------------------
# 1p.mk  Release 1.6: derivative with single-port capture banks
# -----------------------------------------------------------------------------

# The derivative is the release 1.3 function at release 1.3's periods with
# single-port capture banks, in a smaller 1.5:1 slot at 52% starting
# utilization, with its own floorplan and trees.
SP_DIR = $(BUILD)/1p

# =============================================================================
# The derivative's copy of the sources
# =============================================================================

# The release 1.3 copy (eco/series on the frozen sources), then every patch
# of 1p/series in order.
SP_SRC     = $(SP_DIR)/src
SP_STAMPS  = $(SP_DIR)/src_stamps
SP_PATCHES = $(addprefix 1p/,$(shell grep -v '^\#' 1p/series))

$(eval $(call content_stamp,1p_src,1p/series $(SP_PATCHES)))
$(SP_STAMPS)/1p_src.sha256: $(ECO_STAMPS)/eco_src.sha256 $(STAMPS)/1p_src.sha256
	rm -rf $(SP_SRC) && mkdir -p $(SP_SRC) $(SP_STAMPS)
	cp -r $(ECO_SRC)/. $(SP_SRC)/
	for patch in $(SP_PATCHES); do \
	    patch -d $(SP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cat $^ > $@

1p-src: $(SP_STAMPS)/1p_src.sha256

SP_RTL_FILES = $(shell test -f $(SP_SRC)/design.json && $(PYTHON) -c \
    'import json; print(" ".join(json.load(open("$(SP_SRC)/design.json"))["files"]))')

# =============================================================================
# Synthesis at the release periods
# =============================================================================

SP_SYNTH_DIR = $(SP_DIR)/synth
SP_NETLIST   = $(SP_SYNTH_DIR)/$(TOP).v

$(SP_STAMPS)/1p_rtl.sha256: $(SP_STAMPS)/1p_src.sha256
	cd $(SP_SRC) && sha256sum rtl/*.sv > $(CURDIR)/$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SP_NETLIST): $(SP_STAMPS)/1p_rtl.sha256 $(SYNTH_SCRIPT) $(RELEASE_SDC_FUNC) tools/tools.mk
	rm -rf $(SP_SYNTH_DIR) && mkdir -p $(SP_SYNTH_DIR)
	$(call synth_run,$(SP_SYNTH_DIR),$(RELEASE_SDC_FUNC),$(SP_RTL_FILES)) 2>&1 \
	    | tee $(SP_SYNTH_DIR)/synth.log
	test -s $@

1p-synth: $(SP_NETLIST)

.PHONY: 1p-src 1p-synth

# =============================================================================
# Function of the derivative's RTL
# =============================================================================

# Lock, design, bench with the locked cases, coverage and mutants drawn from
# the derivative's RTL
1p-function-signoff: 1p-src
	signoff run signoff/$(TOP)_1p.toml --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/1p_function

# Every testbench run of the derivative's RTL in the four-state simulator
SP_BENCH_DIR = $(SP_DIR)/bench

$(SP_BENCH_DIR)/files.f: $(SP_STAMPS)/1p_src.sha256
	mkdir -p $(@D)
	{ echo +define+FUNCTIONAL; \
	  for model in sg13g2_stdcell.v sg13g2_udp.v; do echo $(KIT_CELL_MODELS)/$$model; done; \
	  for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	               RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	               RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v; do \
	      echo $(KIT_SRAM_MODELS)/$$model; done; \
	  echo $(SP_RTL_FILES) $(SP_SRC)/tb/sqm_tb.sv | tr ' ' '\n'; } > $@

1p-bench-sim: $(SP_BENCH_DIR)/files.f
	failed=""; \
	for run in $(ECO_BENCH_RUNS); do \
	    if $(call sim_list,sqm_tb,$<,+test=$$run) > $(SP_BENCH_DIR)/$$run.log 2>&1 \
	        && test "$$(tail -1 $(SP_BENCH_DIR)/$$run.log)" = "BENCH PASS"; then \
	        echo "PASS $$run"; \
	    else \
	        echo "FAIL $$run"; \
	        failed="$$failed $$run"; \
	    fi; \
	done; \
	test -z "$$failed"

.PHONY: 1p-function-signoff 1p-bench-sim

# =============================================================================
# Reset X check of the derivative's RTL and synthesis
# =============================================================================

1p-reset-xcheck: XCHECK_ROOT = $(SP_SRC)/
1p-reset-xcheck: $(SP_NETLIST)
	XCHECK_DIR=$(SP_DIR)/xcheck $(XCHECK) rtl $(SP_RTL_FILES)
	XCHECK_DIR=$(SP_DIR)/xcheck $(XCHECK) netlist $(SP_NETLIST)

.PHONY: 1p-reset-xcheck

# =============================================================================
# Floorplan of the derivative
# =============================================================================

# Targets of the floorplan check in the derivative's slot: starting
# utilization and aspect ratio (specification, section 13.3)
SP_FLOORPLAN_TARGETS = FLOORPLAN_UTILIZATION=52.0 FLOORPLAN_ASPECT=1.5

1p-check-floorplan:
	$(MAKE) --no-print-directory VARIANT=1p $(SP_DIR)/flow/3_3_place_gp.def
	$(MAKE) --no-print-directory VARIANT=1p check-floorplan DEF=$(SP_DIR)/flow/3_3_place_gp.def

.PHONY: 1p-check-floorplan

# The check must reject the derivative's CI layout broken against its rules:
# a core cut to 340 rows (aspect and utilization), the twiddle bank moved to
# the south-east corner, which closes the scan window, working bank 0's pins
# 40 um in front of the spectrum bank, the mask bank turned a quarter, a
# tap register moved away from its pin and a plain flop added to the
# correlator. Flow settings that route signals on Metal1 and TopMetal2 must
# fail the layer item.
# The file has a name of its own, since the Makefile's rule for
# floorplan_bad.def in the flow folder serves the frozen design's case.
SP_BAD_DEF = $(SP_DIR)/flow/floorplan_bad_1p.def

$(SP_BAD_DEF): $(SP_DIR)/flow/3_3_place_gp.def tests/cases/floorplan_bad_1p.tcl
	DEF_IN=$< DEF_OUT=$@ openroad -exit -no_init tests/cases/floorplan_bad_1p.tcl

1p-check-floorplan-fails:
	$(MAKE) --no-print-directory VARIANT=1p $(SP_BAD_DEF)
	! $(MAKE) --no-print-directory VARIANT=1p check-floorplan DEF=$(SP_BAD_DEF)
	for item in outline utilization pin_window/south pin_strip/u_work0.u_macro \
	            orientation/u_mask.u_macro halo/u_twid.u_macro 'port_wire/tap_i\[3\]' scan_flops; do \
	    grep -q "^FAIL $$item" $(SP_DIR)/flow/floorplan_bad_1p_check.txt \
	        || { echo "no FAIL $$item"; exit 1; }; \
	done
	! $(MAKE) --no-print-directory VARIANT=1p check-floorplan DEF=$(SP_DIR)/flow/3_3_place_gp.def \
	    CHECK_FLOW_CONFIG=tests/cases/config_layers_bad.mk > $(SP_DIR)/flow/layers_bad.log 2>&1
	grep -q "^FAIL routing_layers: signals on Metal1 to TopMetal2" $(SP_DIR)/flow/layers_bad.log

.PHONY: 1p-check-floorplan-fails

# =============================================================================
# Continuous integration of the derivative
# =============================================================================

# The derivative's function (lock, design, bench and mutants on its RTL), its
# port tests, and synthesis through global placement with the constraint and
# floorplan checks and their failing case, equivalence of the placed netlist
# to the derivative's RTL, and sign-off's early run on the placement
# The function checks and the layout run side by side. The copy is made
# first under both variants' stamps, so that neither side makes it again
# while the other reads it.
# The release 1.7 copy's function checks run beside them.
1p-ci:
	$(MAKE) --no-print-directory 1p-src
	$(MAKE) --no-print-directory VARIANT=1p 1p-src
	$(MAKE) --no-print-directory 1p-eco-src
	$(MAKE) --no-print-directory -j3 1p-ci-function 1p-ci-layout 1p-eco-ci

1p-ci-function: 1p-function-signoff 1p-port-order 1p-port-order-fails 1p-port-conflict-fails \
    1p-port-word-fails 1p-port-modes

1p-ci-layout:
	$(MAKE) --no-print-directory -j1 VARIANT=1p ci-flow equivalence early-signoff 1p-check-floorplan-fails

.PHONY: 1p-ci 1p-ci-function 1p-ci-layout

# =============================================================================
# Every endpoint of the derivative's final layout
# =============================================================================

1p-endpoints: $(SP_DIR)/final/$(TOP).odb grade/endpoints.tcl grade/endpoint_table.py
	$(call endpoint_runs,$<,$(BUILD)/signoff/$(TOP)_1p/parasitics,$(SP_DIR)/endpoints,The derivative's final layout,constraints/func.sdc)
	mkdir -p runs/reports && cp $(SP_DIR)/endpoints/endpoints.rst runs/reports/endpoints_1p.rst

.PHONY: 1p-endpoints

# =============================================================================
# Pictures of the derivative's layout
# =============================================================================

doc/figures/placed_1p.png: $(SP_DIR)/flow/3_place.def scripts/placed_image.tcl
	DEF_FILE=$< IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/placed_image.tcl

# Guides by grid cell of the global routes, drawn as a map of where the
# routes crowd
SP_GRT_ODB = $(SP_DIR)/flow/results/ihp-sg13g2/$(TOP)/base/5_1_grt.odb

doc/figures/usage_1p.png: $(SP_GRT_ODB) scripts/route_usage.tcl scripts/usage_map.py
	mkdir -p $(SP_DIR)/congestion
	ODB_FILE=$< REPORT_FILE=$(SP_DIR)/congestion/usage.txt $(call pnr_run,scripts/route_usage.tcl) \
	    > $(SP_DIR)/congestion/usage.log 2>&1 || { tail -5 $(SP_DIR)/congestion/usage.log; exit 1; }
	$(PYTHON) scripts/usage_map.py $(SP_DIR)/congestion/usage.txt $@

doc/figures/routed_1p.png: $(SP_DIR)/final/$(TOP).def flow/layout_image.tcl
	DEF_FILE=$< IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/layout_image.tcl

# =============================================================================
# Clock trees: estimate against extraction
# =============================================================================

# The first tree's insertion and skew at both corners, with the layout tool's
# estimates, before routing
1p-first-tree: $(SP_DIR)/flow/results/ihp-sg13g2/$(TOP)/base/4_cts.odb scripts/clock_table.tcl
	mkdir -p $(SP_DIR)/firsttree runs/reports
	ODB_FILE=$< SDC=constraints/func.sdc REPORT_DIR=$(SP_DIR)/firsttree/table RUN_NAME=$(RUN) COMMIT=$(COMMIT) \
	    $(call pnr_run,scripts/clock_table.tcl) > $(SP_DIR)/firsttree/table.txt 2>&1 \
	    || { tail -5 $(SP_DIR)/firsttree/table.txt; exit 1; }
	cp $(SP_DIR)/firsttree/table/clock_table.rst runs/reports/clock_table_1p_first_tree.rst
	cat $(SP_DIR)/firsttree/table.txt

# Slew, arrival and wire of each tree level at the slow corner: estimated
# after the tree step, and extracted by sign-off on the final layout
SP_TREE_DIR = $(SP_DIR)/treelevels

1p-tree-levels: $(SP_DIR)/flow/results/ihp-sg13g2/$(TOP)/base/4_cts.odb $(SP_DIR)/final/$(TOP).odb \
    scripts/tree_levels.tcl scripts/tree_compare.py
	mkdir -p $(SP_TREE_DIR) runs/reports
	ODB_FILE=$(SP_DIR)/flow/results/ihp-sg13g2/$(TOP)/base/4_cts.odb SDC_FILE=constraints/func.sdc \
	    CORNER=slow PARASITICS=estimate REPORT_FILE=$(SP_TREE_DIR)/estimate.txt \
	    $(call pnr_run,scripts/tree_levels.tcl) > $(SP_TREE_DIR)/estimate.log 2>&1 \
	    || { tail -5 $(SP_TREE_DIR)/estimate.log; exit 1; }
	ODB_FILE=$(SP_DIR)/final/$(TOP).odb SDC_FILE=constraints/func.sdc CORNER=slow \
	    PARASITICS=$(BUILD)/signoff/$(TOP)_1p/parasitics/slow_1p08V_125C.spef \
	    REPORT_FILE=$(SP_TREE_DIR)/extracted.txt \
	    $(call pnr_run,scripts/tree_levels.tcl) > $(SP_TREE_DIR)/extracted.log 2>&1 \
	    || { tail -5 $(SP_TREE_DIR)/extracted.log; exit 1; }
	RUN=$(RUN) $(PYTHON) scripts/tree_compare.py $(SP_TREE_DIR)/estimate.txt $(SP_TREE_DIR)/extracted.txt \
	    runs/reports/tree_levels_1p.rst
	cat runs/reports/tree_levels_1p.rst

# The comparison must refuse a report cut off in the middle of a line.
1p-tree-levels-fails: $(SP_TREE_DIR)/estimate.txt
	! $(PYTHON) scripts/tree_compare.py $< tests/cases/tree_levels_bad.txt $(SP_TREE_DIR)/bad.rst \
	    > $(SP_TREE_DIR)/bad.txt 2>&1
	grep -q "^FAIL tests/cases/tree_levels_bad.txt" $(SP_TREE_DIR)/bad.txt

.PHONY: 1p-first-tree 1p-tree-levels 1p-tree-levels-fails

include 1p/tests.mk
