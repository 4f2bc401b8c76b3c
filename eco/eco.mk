# -----------------------------------------------------------------------------
# eco.mk  Release 1.3 change as an ECO on the release 1.2 layout
# -----------------------------------------------------------------------------

ECO_DIR     = $(BUILD)/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_STAMPS  = $(ECO_DIR)/stamps
ECO_PATCHES = $(addprefix eco/,$(shell grep -v '^\#' eco/series))
ECO_COPIED  = design.json rtl tb model tests/make_cases.py tests/cases/bench \
    tests/reset_xcheck.sh tests/reset_xcheck_tb.sv

# =============================================================================
# Patched copy of the sources
# =============================================================================

# The frozen sources stay as they are; the copy in the build folder takes
# every patch of eco/series in order.
$(eval $(call content_stamp,eco_src,eco/series $(ECO_PATCHES) design.json $(FROZEN_RTL_FILES) \
    $(wildcard tb/* model/*.py tests/cases/bench/*) tests/make_cases.py tests/reset_xcheck.sh \
    tests/reset_xcheck_tb.sv))
$(ECO_STAMPS)/eco_src.sha256: $(STAMPS)/eco_src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) $(ECO_STAMPS)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@

eco-src: $(ECO_STAMPS)/eco_src.sha256

ECO_RTL_FILES = $(shell test -f $(ECO_SRC)/design.json && $(PYTHON) -c \
    'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

# =============================================================================
# Synthesis of the copy with the release settings
# =============================================================================

ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST   = $(ECO_SYNTH_DIR)/$(TOP).v

# Synthesis is redone when the copy's RTL changes in content, not for a new
# case or model.
$(ECO_STAMPS)/eco_rtl.sha256: $(ECO_STAMPS)/eco_src.sha256
	cd $(ECO_SRC) && sha256sum rtl/*.sv > $(CURDIR)/$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(ECO_STAMPS)/eco_rtl.sha256 $(SYNTH_SCRIPT) $(RELEASE_SDC_FUNC) tools/tools.mk
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	$(call synth_run,$(ECO_SYNTH_DIR),$(RELEASE_SDC_FUNC),$(ECO_RTL_FILES)) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	test -s $@

eco-synth: $(ECO_NETLIST)

.PHONY: eco-src eco-synth

# =============================================================================
# Layout: the change list on the routed release 1.2 database
# =============================================================================

# The ECO starts only from the release 1.2 layout, byte for byte.
FROZEN_DIR        = $(BUILD)/final
FROZEN_DEF_SHA256 = 9cf89d34486c57b651845852b26698c132db8f8f29780372d0b1967095255dcf
FROZEN_CHAINS     = $(RESULTS)/scan_chains.txt
ECO_LAYOUT_FILES  = eco/apply.tcl eco/change_list.tcl eco/obstructions.py constraints/func.sdc tools/tools.mk
ECO_RESULTS       = $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/eco

$(eval $(call content_stamp,eco_layout,$(ECO_LAYOUT_FILES)))

ifeq ($(VARIANT),eco)

$(FINAL_ODB): $(FROZEN_DIR)/$(TOP).odb $(FROZEN_DIR)/$(TOP).def $(FROZEN_CHAINS) $(STAMPS)/eco_layout.sha256
	echo "$(FROZEN_DEF_SHA256)  $(FROZEN_DIR)/$(TOP).def" | sha256sum --check --quiet \
	    || { echo "ECO: $(FROZEN_DIR)/$(TOP).def is not the release 1.2 layout"; exit 1; }
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	$(PYTHON) eco/obstructions.py $(FROZEN_DIR)/$(TOP).def $(FINAL_DIR)/obstructions.txt
	ODB_IN=$(FROZEN_DIR)/$(TOP).odb ODB_OUT=$(FINAL_DIR)/apply.odb REPORT_DIR=$(FINAL_DIR) \
	    OBSTRUCTIONS=$(FINAL_DIR)/obstructions.txt CHAINS_IN=$(FROZEN_CHAINS) \
	    CHAINS_OUT=$(FINAL_DIR)/scan_chains.txt $(call pnr_run,eco/apply.tcl) 2>&1 | tee $(FINAL_DIR)/apply.log
	test -s $(FINAL_DIR)/apply.odb
	mv $(FINAL_DIR)/apply.odb $@

$(FINAL_DIR)/scan_chains.txt: $(FINAL_ODB)

# The GDS is streamed by the flow from a variant of its own, so that the
# release 1.2 results stay as they are.
$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def
	mkdir -p $(ECO_RESULTS) $(subst /results/,/logs/,$(ECO_RESULTS)) $(subst /results/,/reports/,$(ECO_RESULTS))
	cp $< $(ECO_RESULTS)/6_final.def
	$(FLOW) FLOW_VARIANT=eco do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

# The copy and its synthesis are part of the ECO's result: sign-off reads
# them as its design and files.synth.
final: $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v $(ECO_NETLIST)

endif

# =============================================================================
# Timing before and after the change
# =============================================================================

# Worst slack of each clock group, and of every path into and out of the
# sinks of the clk leaves that took a new flop, in both modes at both corners.
ECO_TIMING_DIR = $(ECO_DIR)/timing

eco-timing:
	mkdir -p $(ECO_TIMING_DIR)
	for mode in func shift; do \
	    for stage in before after; do \
	        if [ $$stage = before ]; then odb=$(FROZEN_DIR)/$(TOP).odb; else odb=$(ECO_DIR)/final/$(TOP).odb; fi; \
	        MODE=$$mode ODB_FILE=$$odb LEAVES=$(ECO_DIR)/final/change.txt \
	            REPORT_FILE=$(ECO_TIMING_DIR)/$${stage}_$$mode.txt \
	            $(call pnr_run,eco/timing.tcl) > $(ECO_TIMING_DIR)/$${stage}_$$mode.log 2>&1 || exit 1; \
	        test -s $(ECO_TIMING_DIR)/$${stage}_$$mode.txt || exit 1; \
	    done; \
	done
	cat $(ECO_TIMING_DIR)/*.txt

.PHONY: final eco-timing

# =============================================================================
# Reset X check of the copy's RTL and synthesis
# =============================================================================

# The copy's reset X check expects the new ID and reads an unmapped offset
# that is still unmapped (eco/xcheck.patch).
eco-reset-xcheck: XCHECK_ROOT = $(ECO_SRC)/
eco-reset-xcheck: $(ECO_NETLIST)
	XCHECK_DIR=$(ECO_DIR)/xcheck $(XCHECK) rtl $(ECO_RTL_FILES)
	XCHECK_DIR=$(ECO_DIR)/xcheck $(XCHECK) netlist $(ECO_NETLIST)

.PHONY: eco-reset-xcheck

# =============================================================================
# Sign-off checks of function on the patched copy
# =============================================================================

eco-function-signoff: eco-src
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/eco_function

.PHONY: eco-function-signoff

include eco/function.mk

# Continuous integration of the ECO: the copy's model, cases, simulator runs
# and function checks
eco-ci: eco-model-test eco-cases-check eco-bench-sim eco-function-signoff

.PHONY: eco-ci

# =============================================================================
# Picture of the ECO's area
# =============================================================================

# Placed cells round the change: new gates red, new flops orange
doc/figures/eco_area.png: $(ECO_DIR)/final/$(TOP).def eco/area_plot.py
	$(PYTHON) eco/area_plot.py $< $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $@ 1470 980 1690 1260
