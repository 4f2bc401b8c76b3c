# -----------------------------------------------------------------------------
# eco.mk  Level of release 1.7 on the single-port derivative's layout
# -----------------------------------------------------------------------------

# Release 1.8 takes the HOLD change of release 1.7 into every level's copy
# (fixes/series), so this level's copy is the derivative's with its own
# folder names, and it signs off the derivative's layout. The release 1.7
# patches, change list and ECO scripts in eco/1p stay in the tree and run at
# commit 099678b.

E17_DIR    = $(BUILD)/1p_eco
E17_SRC    = $(E17_DIR)/src
E17_STAMPS = $(E17_DIR)/src_stamps
E17_PATCHES = $(addprefix eco/1p/,$(shell grep -v '^\#' eco/1p/series))

# =============================================================================
# Patched copy of the sources
# =============================================================================

# The derivative's copy, then every patch of eco/1p/series in order
$(eval $(call content_stamp,1p_eco_src,eco/1p/series $(E17_PATCHES)))
$(E17_STAMPS)/1p_eco_src.sha256: $(SP_STAMPS)/1p_src.sha256 $(STAMPS)/1p_eco_src.sha256
	rm -rf $(E17_SRC) && mkdir -p $(E17_SRC) $(E17_STAMPS)
	cp -r $(SP_SRC)/. $(E17_SRC)/
	rm -rf $(E17_SRC)/model/__pycache__
	for patch in $(E17_PATCHES); do \
	    patch -d $(E17_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cat $^ > $@

1p-eco-src: $(E17_STAMPS)/1p_eco_src.sha256

E17_RTL_FILES = $(shell test -f $(E17_SRC)/design.json && $(PYTHON) -c \
    'import json; print(" ".join(json.load(open("$(E17_SRC)/design.json"))["files"]))')

.PHONY: 1p-eco-src

# =============================================================================
# Model, cases and testbench runs of the copy
# =============================================================================

E17_BENCH_DIR = $(E17_DIR)/bench
E17_CASES_DIR = $(E17_DIR)/cases

1p-eco-model-test: $(E17_STAMPS)/1p_eco_src.sha256
	$(ECO_PYTHON) -m pytest -q -p no:cacheprovider $(E17_SRC)/model

# The copy's cases must be exactly what the copy's generator writes.
1p-eco-cases-check: $(E17_STAMPS)/1p_eco_src.sha256
	rm -rf $(E17_CASES_DIR) && mkdir -p $(E17_CASES_DIR)
	$(ECO_PYTHON) $(E17_SRC)/tests/make_cases.py --n-taps 24 --output $(E17_CASES_DIR)
	diff -r $(E17_CASES_DIR) $(E17_SRC)/tests/cases/bench

$(E17_BENCH_DIR)/files.f: $(E17_STAMPS)/1p_eco_src.sha256
	mkdir -p $(@D)
	{ echo +define+FUNCTIONAL; \
	  for model in sg13g2_stdcell.v sg13g2_udp.v; do echo $(KIT_CELL_MODELS)/$$model; done; \
	  for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	               RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	               RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v; do \
	      echo $(KIT_SRAM_MODELS)/$$model; done; \
	  echo $(E17_RTL_FILES) $(E17_SRC)/tb/sqm_tb.sv | tr ' ' '\n'; } > $@

# Every run of the copy's bench in the four-state simulator. A run fails on
# a non-zero exit as well as on its own verdict.
1p-eco-bench-sim: $(E17_BENCH_DIR)/files.f
	failed=""; \
	for run in $(ECO_BENCH_RUNS); do \
	    if $(call sim_list,sqm_tb,$<,+test=$$run) > $(E17_BENCH_DIR)/$$run.log 2>&1 \
	        && test "$$(tail -1 $(E17_BENCH_DIR)/$$run.log)" = "BENCH PASS"; then \
	        echo "PASS $$run"; \
	    else \
	        echo "FAIL $$run"; \
	        failed="$$failed $$run"; \
	    fi; \
	done; \
	test -z "$$failed"

# Lock, design, bench with the copy's cases, coverage and mutants drawn from
# the copy's RTL
1p-eco-function-signoff: 1p-eco-src
	signoff run signoff/$(TOP)_1p_eco.toml --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/1p_eco_function

.PHONY: 1p-eco-model-test 1p-eco-cases-check 1p-eco-bench-sim 1p-eco-function-signoff

# =============================================================================
# Reset X check of the copy's RTL, synthesis and final netlist
# =============================================================================

# The copy's reset X check expects ID 0x53514D03 (fixes/hold_xcheck.patch),
# on the derivative's synthesis of the same RTL.
1p-eco-reset-xcheck: XCHECK_ROOT = $(E17_SRC)/
1p-eco-reset-xcheck: $(SP_NETLIST)
	XCHECK_DIR=$(E17_DIR)/xcheck $(XCHECK) rtl $(E17_RTL_FILES)
	XCHECK_DIR=$(E17_DIR)/xcheck $(XCHECK) netlist $(SP_NETLIST)

.PHONY: 1p-eco-reset-xcheck

# =============================================================================
# Capture port tests on the copy
# =============================================================================

E17_TEST_DIR = $(E17_DIR)/tests
E17_PORT_RTL = rtl/sqm_clkrst.sv $(E17_SRC)/rtl/sqm_cap_port.sv
E17_PORT_NET = tests/cases/sqm_clkrst_eb723e5.sv $(E17_SRC)/rtl/sqm_cap_port.sv
E17_PORT_DEPS = $(E17_STAMPS)/1p_eco_src.sha256 rtl/sqm_clkrst.sv tests/cases/sqm_clkrst_eb723e5.sv \
    $(filter-out +define+%,$(SP_PORT_BENCH))

# Read order at shared edges, on the copy's port unit with the frozen clock
# unit (RTL order) and the clock unit of eb723e5 (netlist order)
1p-eco-port-order: $(E17_PORT_DEPS)
	mkdir -p $(E17_TEST_DIR)
	$(call sim_unit,cap_port_order_tb,$(SP_PORT_LIBS),$(E17_PORT_RTL) $(SP_PORT_BENCH),) \
	    > $(E17_TEST_DIR)/order_rtl.log 2>&1 || { tail -20 $(E17_TEST_DIR)/order_rtl.log; exit 1; }
	tail -2 $(E17_TEST_DIR)/order_rtl.log
	test "$(call sp_verdict,$(E17_TEST_DIR)/order_rtl.log)" = PASS
	$(call sim_unit,cap_port_order_tb,$(SP_PORT_LIBS),$(E17_PORT_NET) $(SP_PORT_BENCH),) \
	    > $(E17_TEST_DIR)/order_netlist.log 2>&1 || { tail -20 $(E17_TEST_DIR)/order_netlist.log; exit 1; }
	tail -2 $(E17_TEST_DIR)/order_netlist.log
	test "$(call sp_verdict,$(E17_TEST_DIR)/order_netlist.log)" = PASS

# Mode changes on the copy's whole RTL: every group of release 1.6 and the
# holdclear group, which release 1.6 fails and release 1.7 must pass; the
# forced group must fail through both conflict checks.
E17_MODES_FILES  = $(E17_TEST_DIR)/modes.f
E17_MODES_GROUPS = stop hold tapclose holdclear

$(E17_MODES_FILES): $(E17_BENCH_DIR)/files.f tests/cap_port_modes_tb.sv
	mkdir -p $(@D)
	grep -v '/tb/sqm_tb\.sv$$' $< > $@
	echo tests/cap_port_modes_tb.sv >> $@

1p-eco-port-modes: $(E17_MODES_FILES)
	failed=""; \
	for group in $(E17_MODES_GROUPS); do \
	    log=$(E17_TEST_DIR)/modes_$$group.log; \
	    if $(call sim_list,cap_port_modes_tb,$<,+group=$$group) > $$log 2>&1 \
	        && test "$(call sp_verdict,$$log)" = PASS && ! grep -q a_port_conflict $$log; then \
	        echo "PASS $$group"; \
	    else \
	        echo "FAIL $$group"; \
	        grep -E '^(ERROR|CONFLICT)' $$log | head -5; \
	        failed="$$failed $$group"; \
	    fi; \
	done; \
	log=$(E17_TEST_DIR)/modes_forced.log; \
	if ! $(call sim_list,cap_port_modes_tb,$<,+group=forced) > $$log 2>&1 \
	    && test "$(call sp_verdict,$$log)" = FAIL && grep -q "^CONFLICT bank 0" $$log \
	    && grep -q a_port_conflict $$log; then \
	    echo "FAIL forced, as it must"; \
	else \
	    echo "forced conflict not reported"; \
	    failed="$$failed forced"; \
	fi; \
	test -z "$$failed"

.PHONY: 1p-eco-port-order 1p-eco-port-modes

# =============================================================================
# Continuous integration of the level
# =============================================================================

# The copy's model, cases and function checks (lock, design, bench, coverage
# and mutants on the copy)
1p-eco-ci: 1p-eco-model-test 1p-eco-cases-check 1p-eco-function-signoff

.PHONY: 1p-eco-ci
