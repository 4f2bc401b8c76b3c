# -----------------------------------------------------------------------------
# compact.mk  Release 1.5: the compact derivative of the 117.6 MHz function
# -----------------------------------------------------------------------------

# The derivative is the release 1.3 function at release 1.3's periods, in a
# square slot at 65% starting utilization, with its own floorplan and trees.
COMPACT_DIR = $(BUILD)/compact

# =============================================================================
# The derivative's copy of the sources
# =============================================================================

# The release 1.3 copy (eco/series on the frozen sources), then every patch
# of compact/series in order. With no RTL patch listed, the derivative's RTL
# is release 1.3's.
COMPACT_SRC     = $(COMPACT_DIR)/src
COMPACT_STAMPS  = $(COMPACT_DIR)/src_stamps
COMPACT_PATCHES = $(addprefix compact/,$(shell grep -v '^\#' compact/series))

$(eval $(call content_stamp,compact_src,compact/series $(COMPACT_PATCHES)))
$(COMPACT_STAMPS)/compact_src.sha256: $(ECO_STAMPS)/eco_src.sha256 $(STAMPS)/compact_src.sha256
	rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC) $(COMPACT_STAMPS)
	cp -r $(ECO_SRC)/. $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do \
	    patch -d $(COMPACT_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cat $^ > $@

compact-src: $(COMPACT_STAMPS)/compact_src.sha256

COMPACT_RTL_FILES = $(shell test -f $(COMPACT_SRC)/design.json && $(PYTHON) -c \
    'import json; print(" ".join(json.load(open("$(COMPACT_SRC)/design.json"))["files"]))')

# =============================================================================
# Synthesis at the release periods
# =============================================================================

COMPACT_SYNTH_DIR = $(COMPACT_DIR)/synth
COMPACT_NETLIST   = $(COMPACT_SYNTH_DIR)/$(TOP).v

$(COMPACT_STAMPS)/compact_rtl.sha256: $(COMPACT_STAMPS)/compact_src.sha256
	cd $(COMPACT_SRC) && sha256sum rtl/*.sv > $(CURDIR)/$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_NETLIST): $(COMPACT_STAMPS)/compact_rtl.sha256 $(SYNTH_SCRIPT) $(RELEASE_SDC_FUNC) tools/tools.mk
	rm -rf $(COMPACT_SYNTH_DIR) && mkdir -p $(COMPACT_SYNTH_DIR)
	$(call synth_run,$(COMPACT_SYNTH_DIR),$(RELEASE_SDC_FUNC),$(COMPACT_RTL_FILES)) 2>&1 \
	    | tee $(COMPACT_SYNTH_DIR)/synth.log
	test -s $@

compact-synth: $(COMPACT_NETLIST)

.PHONY: compact-src compact-synth

# =============================================================================
# Reset X check of the derivative's RTL and synthesis
# =============================================================================

compact-reset-xcheck: XCHECK_ROOT = $(COMPACT_SRC)/
compact-reset-xcheck: $(COMPACT_NETLIST)
	XCHECK_DIR=$(COMPACT_DIR)/xcheck $(XCHECK) rtl $(COMPACT_RTL_FILES)
	XCHECK_DIR=$(COMPACT_DIR)/xcheck $(XCHECK) netlist $(COMPACT_NETLIST)

.PHONY: compact-reset-xcheck

# =============================================================================
# Floorplan of the derivative
# =============================================================================

# Targets of the floorplan check in the derivative's square slot: starting
# utilization, aspect ratio and the least width of each side's pin window
# (specification, section 12).
COMPACT_FLOORPLAN_TARGETS = FLOORPLAN_UTILIZATION=65.0 FLOORPLAN_ASPECT=1.0

# The starting utilization of the derivative's global placement, with every
# other floorplan rule, as continuous integration judges it
compact-check-floorplan:
	$(MAKE) --no-print-directory VARIANT=compact $(COMPACT_DIR)/flow/3_3_place_gp.def
	$(MAKE) --no-print-directory VARIANT=compact check-floorplan DEF=$(COMPACT_DIR)/flow/3_3_place_gp.def

# The check must reject the derivative's CI layout broken against its rules:
# a core cut to 360 rows (aspect and utilization), the twiddle bank moved to
# the south-east corner, which leaves the scan pins a 22 um window (C-1),
# working bank 1's pins 40 um in front of bank 0's blank edge (C-2), the mask
# bank turned a quarter, a tap register moved away from its pin and a plain
# flop added to the correlator. Flow settings that route signals on Metal1
# and TopMetal2 must fail the layer item.
# The file has a name of its own, since the Makefile's rule for
# floorplan_bad.def in the flow folder serves the frozen design's case.
COMPACT_BAD_DEF = $(COMPACT_DIR)/flow/floorplan_bad_compact.def

$(COMPACT_BAD_DEF): $(COMPACT_DIR)/flow/3_3_place_gp.def tests/cases/floorplan_bad_compact.tcl
	DEF_IN=$< DEF_OUT=$@ openroad -exit -no_init tests/cases/floorplan_bad_compact.tcl

compact-check-floorplan-fails:
	$(MAKE) --no-print-directory VARIANT=compact $(COMPACT_BAD_DEF)
	! $(MAKE) --no-print-directory VARIANT=compact check-floorplan DEF=$(COMPACT_BAD_DEF)
	for item in outline utilization pin_window/south pin_strip/u_work1.u_macro \
	            orientation/u_mask.u_macro halo/u_twid.u_macro 'port_wire/tap_i\[3\]' scan_flops; do \
	    grep -q "^FAIL $$item" $(COMPACT_DIR)/flow/floorplan_bad_compact_check.txt \
	        || { echo "no FAIL $$item"; exit 1; }; \
	done
	! $(MAKE) --no-print-directory VARIANT=compact check-floorplan DEF=$(COMPACT_DIR)/flow/3_3_place_gp.def \
	    CHECK_FLOW_CONFIG=tests/cases/config_layers_bad.mk > $(COMPACT_DIR)/flow/layers_bad.log 2>&1
	grep -q "^FAIL routing_layers: signals on Metal1 to TopMetal2" $(COMPACT_DIR)/flow/layers_bad.log

.PHONY: compact-check-floorplan compact-check-floorplan-fails

# =============================================================================
# Continuous integration of the derivative
# =============================================================================

# Synthesis through global placement, with the constraint and floorplan
# checks and their failing case, equivalence of the placed netlist to the
# derivative's RTL, and sign-off's early run on the placement
compact-ci:
	$(MAKE) --no-print-directory VARIANT=compact ci-flow equivalence early-signoff compact-check-floorplan-fails

.PHONY: compact-ci

# =============================================================================
# Every endpoint of the derivative's final layout
# =============================================================================

compact-endpoints: $(COMPACT_DIR)/final/$(TOP).odb grade/endpoints.tcl grade/endpoint_table.py
	$(call endpoint_runs,$<,$(BUILD)/signoff/$(TOP)_compact/parasitics,$(COMPACT_DIR)/endpoints,The derivative's final layout,constraints/func.sdc)
	mkdir -p runs/reports && cp $(COMPACT_DIR)/endpoints/endpoints.rst runs/reports/endpoints_compact.rst

.PHONY: compact-endpoints

# =============================================================================
# Pictures of the derivative's layout
# =============================================================================

doc/figures/placed_compact.png: $(COMPACT_DIR)/flow/3_place.def scripts/placed_image.tcl
	DEF_FILE=$< IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/placed_image.tcl

doc/figures/routed_compact.png: $(COMPACT_DIR)/final/$(TOP).def flow/layout_image.tcl
	DEF_FILE=$< IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/layout_image.tcl

# =============================================================================
# Clock trees: estimate against extraction
# =============================================================================

# The first tree's insertion and skew at both corners, with the layout tool's
# estimates, before routing
compact-first-tree: $(COMPACT_DIR)/flow/results/ihp-sg13g2/$(TOP)/base/4_cts.odb scripts/clock_table.tcl
	mkdir -p $(COMPACT_DIR)/firsttree runs/reports
	ODB_FILE=$< SDC=constraints/func.sdc REPORT_DIR=$(COMPACT_DIR)/firsttree/table RUN_NAME=$(RUN) COMMIT=$(COMMIT) \
	    $(call pnr_run,scripts/clock_table.tcl) > $(COMPACT_DIR)/firsttree/table.txt 2>&1 \
	    || { tail -5 $(COMPACT_DIR)/firsttree/table.txt; exit 1; }
	cp $(COMPACT_DIR)/firsttree/table/clock_table.rst runs/reports/clock_table_compact_first_tree.rst
	cat $(COMPACT_DIR)/firsttree/table.txt

# Slew, arrival and wire of each tree level at the slow corner: estimated
# after the tree step, and extracted by sign-off on the final layout
TREE_DIR = $(COMPACT_DIR)/treelevels

tree-levels: $(COMPACT_DIR)/flow/results/ihp-sg13g2/$(TOP)/base/4_cts.odb $(COMPACT_DIR)/final/$(TOP).odb \
    scripts/tree_levels.tcl scripts/tree_compare.py
	mkdir -p $(TREE_DIR) runs/reports
	ODB_FILE=$(COMPACT_DIR)/flow/results/ihp-sg13g2/$(TOP)/base/4_cts.odb SDC_FILE=constraints/func.sdc \
	    CORNER=slow PARASITICS=estimate REPORT_FILE=$(TREE_DIR)/estimate.txt \
	    $(call pnr_run,scripts/tree_levels.tcl) > $(TREE_DIR)/estimate.log 2>&1 \
	    || { tail -5 $(TREE_DIR)/estimate.log; exit 1; }
	ODB_FILE=$(COMPACT_DIR)/final/$(TOP).odb SDC_FILE=constraints/func.sdc CORNER=slow \
	    PARASITICS=$(BUILD)/signoff/$(TOP)_compact/parasitics/slow_1p08V_125C.spef \
	    REPORT_FILE=$(TREE_DIR)/extracted.txt \
	    $(call pnr_run,scripts/tree_levels.tcl) > $(TREE_DIR)/extracted.log 2>&1 \
	    || { tail -5 $(TREE_DIR)/extracted.log; exit 1; }
	RUN=$(RUN) $(PYTHON) scripts/tree_compare.py $(TREE_DIR)/estimate.txt $(TREE_DIR)/extracted.txt \
	    runs/reports/tree_levels_compact.rst
	cat runs/reports/tree_levels_compact.rst

# The comparison must refuse a report cut off in the middle of a line.
tree-levels-fails: $(TREE_DIR)/estimate.txt
	! $(PYTHON) scripts/tree_compare.py $< tests/cases/tree_levels_bad.txt $(TREE_DIR)/bad.rst \
	    > $(TREE_DIR)/bad.txt 2>&1
	grep -q "^FAIL tests/cases/tree_levels_bad.txt" $(TREE_DIR)/bad.txt

.PHONY: compact-first-tree tree-levels tree-levels-fails
