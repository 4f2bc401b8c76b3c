# -----------------------------------------------------------------------------
# eco.mk  Release 1.7: HOLD committed at its first sample, as an ECO on the
#         routed release 1.6 layout of the single-port derivative
# -----------------------------------------------------------------------------

E17_DIR    = $(BUILD)/1p_eco
E17_SRC    = $(E17_DIR)/src
E17_STAMPS = $(E17_DIR)/src_stamps
E17_PATCHES = $(addprefix eco/1p/,$(shell grep -v '^\#' eco/1p/series))

# =============================================================================
# Patched copy of the sources
# =============================================================================

# The release 1.6 copy (eco/series, then 1p/series on the frozen sources),
# then every patch of eco/1p/series in order. The frozen sources and the
# release 1.6 copy stay as they are.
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

# =============================================================================
# Synthesis of the copy with the derivative's settings
# =============================================================================

E17_SYNTH_DIR = $(E17_DIR)/synth
E17_NETLIST   = $(E17_SYNTH_DIR)/$(TOP).v

$(E17_STAMPS)/1p_eco_rtl.sha256: $(E17_STAMPS)/1p_eco_src.sha256
	cd $(E17_SRC) && sha256sum rtl/*.sv > $(CURDIR)/$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E17_NETLIST): $(E17_STAMPS)/1p_eco_rtl.sha256 $(SYNTH_SCRIPT) $(RELEASE_SDC_FUNC) tools/tools.mk
	rm -rf $(E17_SYNTH_DIR) && mkdir -p $(E17_SYNTH_DIR)
	$(call synth_run,$(E17_SYNTH_DIR),$(RELEASE_SDC_FUNC),$(E17_RTL_FILES)) 2>&1 \
	    | tee $(E17_SYNTH_DIR)/synth.log
	test -s $@

1p-eco-synth: $(E17_NETLIST)

.PHONY: 1p-eco-src 1p-eco-synth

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

# The copy's reset X check expects ID 0x53514D03 (eco/1p/xcheck.patch).
1p-eco-reset-xcheck: XCHECK_ROOT = $(E17_SRC)/
1p-eco-reset-xcheck: $(E17_NETLIST)
	XCHECK_DIR=$(E17_DIR)/xcheck $(XCHECK) rtl $(E17_RTL_FILES)
	XCHECK_DIR=$(E17_DIR)/xcheck $(XCHECK) netlist $(E17_NETLIST)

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
# Layout: the change list on the routed release 1.6 database
# =============================================================================

# The ECO starts only from the release 1.6 layout, byte for byte.
E17_FROZEN_DIR        = $(BUILD)/1p/final
E17_FROZEN_DEF_SHA256 = cdc730118920feef92d612b6f2a9a30a1c8ce6adf7a0fb9efa7230afc08489dc
E17_FROZEN_CHAINS     = $(BUILD)/1p/flow/results/ihp-sg13g2/$(TOP)/base/scan_chains.txt
E17_LAYOUT_FILES      = eco/1p/apply.tcl eco/1p/change_list.tcl eco/obstructions.py constraints/func.sdc \
    constraints/shift.sdc tools/tools.mk
E17_RESULTS           = $(BUILD)/1p/flow/results/ihp-sg13g2/$(TOP)/1p_eco

ifeq ($(VARIANT),1p_eco)

$(eval $(call content_stamp,1p_eco_layout,$(E17_LAYOUT_FILES)))

$(FINAL_ODB): $(E17_FROZEN_DIR)/$(TOP).odb $(E17_FROZEN_DIR)/$(TOP).def $(E17_FROZEN_CHAINS) \
    $(STAMPS)/1p_eco_layout.sha256
	echo "$(E17_FROZEN_DEF_SHA256)  $(E17_FROZEN_DIR)/$(TOP).def" | sha256sum --check --quiet \
	    || { echo "ECO: $(E17_FROZEN_DIR)/$(TOP).def is not the release 1.6 layout"; exit 1; }
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	$(PYTHON) eco/obstructions.py $(E17_FROZEN_DIR)/$(TOP).def $(FINAL_DIR)/obstructions.txt
	cp $(E17_FROZEN_CHAINS) $(FINAL_DIR)/scan_chains.txt
	ODB_IN=$(E17_FROZEN_DIR)/$(TOP).odb ODB_OUT=$(FINAL_DIR)/apply.odb REPORT_DIR=$(FINAL_DIR) \
	    OBSTRUCTIONS=$(FINAL_DIR)/obstructions.txt $(call pnr_run,eco/1p/apply.tcl) 2>&1 \
	    | tee $(FINAL_DIR)/apply.log
	test -s $(FINAL_DIR)/apply.odb
	mv $(FINAL_DIR)/apply.odb $@

$(FINAL_DIR)/scan_chains.txt: $(FINAL_ODB)

# The GDS is streamed by the derivative's flow settings from a variant of
# its own, so that the release 1.6 results stay as they are.
$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def
	mkdir -p $(E17_RESULTS) $(subst /results/,/logs/,$(E17_RESULTS)) $(subst /results/,/reports/,$(E17_RESULTS))
	cp $< $(E17_RESULTS)/6_final.def
	$(FLOW) FLOW_VARIANT=1p_eco do-gds
	cp $(E17_RESULTS)/6_final.gds $@

# The copy and its synthesis are part of the ECO's result: sign-off reads
# them as its design and files.synth.
final: $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v $(E17_NETLIST)

endif

# =============================================================================
# Timing before and after the change
# =============================================================================

# Worst slack of each clock group and through every cell that the change
# list touched, in both modes at both corners with both cell libraries, on
# sign-off's parasitics of each layout. After the change no such slack may
# be negative.
E17_TIMING_DIR  = $(E17_DIR)/timing
E17_SPEF_BEFORE = $(BUILD)/signoff/$(TOP)_1p/parasitics
E17_SPEF_AFTER  = $(BUILD)/signoff/$(TOP)_1p_eco/parasitics

1p-eco-timing: $(E17_DIR)/final/$(TOP).def eco/1p/timing.tcl
	mkdir -p $(E17_TIMING_DIR)
	for lib in $(ENDPOINT_LIBS); do \
	    for mode in func shift; do \
	        for corner in slow fast; do \
	            for stage in before after; do \
	                case $$stage in \
	                    before) def=$(E17_FROZEN_DIR)/$(TOP).def; spef=$(E17_SPEF_BEFORE);; \
	                    after) def=$<; spef=$(E17_SPEF_AFTER);; \
	                esac; \
	                case $$corner in slow) spef=$$spef/slow_1p08V_125C.spef;; fast) spef=$$spef/fast_1p32V_m40C.spef;; esac; \
	                case $$lib in signoff) dir=$(LIB_DIR_signoff);; kit) dir=$(LIB_DIR_kit);; esac; \
	                test -s $$spef || { echo "no parasitics $$spef: run make signoff first"; exit 1; }; \
	                name=$${stage}_$${lib}_$${mode}_$$corner; \
	                MODE=$$mode CORNER=$$corner LIB_DIR=$$dir LIB_NAME=$$lib DEF_FILE=$$def SPEF_FILE=$$spef \
	                    CHANGE=$(E17_DIR)/final/change.txt REPORT_FILE=$(E17_TIMING_DIR)/$$name.txt \
	                    openroad -exit -no_init -threads $(THREADS) eco/1p/timing.tcl \
	                    > $(E17_TIMING_DIR)/$$name.log 2>&1 || { tail -5 $(E17_TIMING_DIR)/$$name.log; exit 1; }; \
	                test -s $(E17_TIMING_DIR)/$$name.txt || exit 1; \
	            done; \
	        done; \
	    done; \
	done
	cat $(E17_TIMING_DIR)/*.txt
	for file in $(E17_TIMING_DIR)/after_*.txt; do \
	    grep -q "^0 negative slacks through changed cells$$" $$file || { echo "FAIL $$file"; exit 1; }; \
	done

.PHONY: 1p-eco-timing

# =============================================================================
# Every endpoint of the ECO's layout with both cell libraries
# =============================================================================

1p-eco-endpoints: $(E17_DIR)/final/$(TOP).odb grade/endpoints.tcl grade/endpoint_table.py
	$(call endpoint_runs,$<,$(BUILD)/signoff/$(TOP)_1p_eco/parasitics,$(E17_DIR)/endpoints,The release 1.7 ECO's final layout,constraints/func.sdc)
	mkdir -p runs/reports && cp $(E17_DIR)/endpoints/endpoints.rst runs/reports/endpoints_1p_eco.rst

.PHONY: 1p-eco-endpoints

# =============================================================================
# Continuous integration of the ECO
# =============================================================================

# The copy's model, cases and function checks (lock, design, bench, coverage
# and mutants on the copy)
1p-eco-ci: 1p-eco-model-test 1p-eco-cases-check 1p-eco-function-signoff

.PHONY: 1p-eco-ci

# =============================================================================
# Pictures of the ECO's area
# =============================================================================

doc/figures/routed_1p_eco.png: $(E17_DIR)/final/$(TOP).def flow/layout_image.tcl
	DEF_FILE=$< IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/layout_image.tcl

# Placed cells round the change: new gates red, hold cells orange
doc/figures/eco_area_1p.png: $(E17_DIR)/final/$(TOP).def eco/1p/area_plot.py eco/area_plot.py
	$(PYTHON) eco/1p/area_plot.py $< $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $@ 1150 900 1570 1340
