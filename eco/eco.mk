# -----------------------------------------------------------------------------
# eco.mk  Release 1.3 change as an ECO on the release 1.2 layout
# -----------------------------------------------------------------------------

ECO_DIR     = $(BUILD)/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_STAMPS  = $(ECO_DIR)/stamps
ECO_PATCHES = $(addprefix eco/,$(shell grep -v '^\#' eco/series)) \
    $(addprefix fixes/,$(shell grep -v '^\#' fixes/series))
ECO_COPIED  = design.json rtl tb model tests/make_cases.py tests/cases/bench \
    tests/reset_xcheck.sh tests/reset_xcheck_tb.sv

# =============================================================================
# Patched copy of the sources
# =============================================================================

# The frozen sources stay as they are; the copy in the build folder takes
# every patch of eco/series, then of fixes/series, in order.
$(eval $(call content_stamp,eco_src,eco/series fixes/series $(ECO_PATCHES) design.json $(FROZEN_RTL_FILES) \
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

# The release 1.3 copy without the release 1.8 patches, on which the tests
# of release 1.8 must fail
PRIOR_SRC     = $(BUILD)/prior13/src
PRIOR_PATCHES = $(addprefix eco/,$(shell grep -v '^\#' eco/series))

$(eval $(call content_stamp,prior_src,eco/series $(PRIOR_PATCHES) design.json $(FROZEN_RTL_FILES) \
    $(wildcard tb/* model/*.py tests/cases/bench/*) tests/make_cases.py tests/reset_xcheck.sh \
    tests/reset_xcheck_tb.sv))
$(BUILD)/prior13/stamps/prior_src.sha256: $(STAMPS)/prior_src.sha256
	rm -rf $(PRIOR_SRC) && mkdir -p $(PRIOR_SRC) $(@D)
	cp -r --parents $(ECO_COPIED) $(PRIOR_SRC)/
	rm -rf $(PRIOR_SRC)/model/__pycache__
	for patch in $(PRIOR_PATCHES); do \
	    patch -d $(PRIOR_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@

prior-src: $(BUILD)/prior13/stamps/prior_src.sha256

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

.PHONY: eco-src eco-synth prior-src

# =============================================================================
# Layout of the 117.6 MHz grade
# =============================================================================

# Release 1.8 lays the copy out afresh with flow/config_eco.mk in the slot of
# release 1.2, which sign-off compares with the frozen layout. The change list
# of release 1.3 on the routed release 1.2 database (eco/apply.tcl,
# eco/change_list.tcl, eco/timing.tcl) stays in the tree and runs at commit
# 099678b.
ifneq ($(filter main eco,$(VARIANT)),)
final: $(BUILD)/final/$(TOP).def

$(BUILD)/final/$(TOP).def: FORCE
	$(MAKE) --no-print-directory VARIANT=frozen $@
endif

# The starting utilization of the grade's global placement, with every other
# floorplan rule, as continuous integration judges it
eco-check-floorplan:
	$(MAKE) --no-print-directory VARIANT=eco $(ECO_DIR)/flow/3_3_place_gp.def
	$(MAKE) --no-print-directory VARIANT=eco check-floorplan DEF=$(ECO_DIR)/flow/3_3_place_gp.def

.PHONY: eco-check-floorplan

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

# Continuous integration of the 117.6 MHz grade: the copy's model, cases,
# simulator runs and function checks, and its layout through global placement
# with the same checks as the frozen design's
eco-ci: eco-model-test eco-cases-check eco-bench-sim eco-function-signoff
	$(MAKE) --no-print-directory VARIANT=eco ci-layout

.PHONY: eco-ci
