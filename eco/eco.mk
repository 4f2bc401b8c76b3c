# -----------------------------------------------------------------------------
# eco.mk  Release 1.3 change as an ECO on the release 1.2 layout
# -----------------------------------------------------------------------------

ECO_DIR     = $(BUILD)/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_STAMPS  = $(ECO_DIR)/stamps
ECO_PATCHES = $(addprefix eco/,$(shell grep -v '^\#' eco/series))
ECO_COPIED  = design.json rtl tb model tests/make_cases.py tests/cases/bench

# =============================================================================
# Patched copy of the sources
# =============================================================================

# The frozen sources stay as they are; the copy in the build folder takes
# every patch of eco/series in order.
$(eval $(call content_stamp,eco_src,eco/series $(ECO_PATCHES) design.json $(RTL_FILES) \
    $(wildcard tb/* model/*.py tests/cases/bench/*) tests/make_cases.py))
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

$(ECO_NETLIST): $(ECO_STAMPS)/eco_src.sha256 $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	$(call synth_run,$(ECO_SYNTH_DIR),$(SDC_FUNC),$(ECO_RTL_FILES)) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	test -s $@

eco-synth: $(ECO_NETLIST)

.PHONY: eco-src eco-synth
