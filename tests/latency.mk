# -----------------------------------------------------------------------------
# latency.mk  Alarm latency of a copy at 48 taps
# -----------------------------------------------------------------------------

# LATENCY_SRC is the copy whose RTL runs, by default the current release's.
# The cases, written at run time, and the testbench come from
# LATENCY_TEST_SRC, so that a copy from before the run existed can be tried.
LATENCY_SRC      ?= $(ECO_SRC)
LATENCY_TEST_SRC ?= $(ECO_SRC)
LATENCY_DIR       = $(BUILD)/latency
LATENCY_WORK      = $(LATENCY_DIR)/$(notdir $(patsubst %/src,%,$(LATENCY_SRC)))
LATENCY_TOP       = sqm_tb_48

# $(call latency_run,SOURCE,WORK): cases, file list, log and exit code
define latency_run
	rm -rf $(2) && mkdir -p $(2)/cases
	$(ECO_PYTHON) $(LATENCY_TEST_SRC)/tests/make_cases.py --n-taps 48 --run latency --output $(2)/cases
	{ echo +define+FUNCTIONAL; \
	  for model in sg13g2_stdcell.v sg13g2_udp.v; do echo $(KIT_CELL_MODELS)/$$model; done; \
	  for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	               RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	               RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v; do \
	      echo $(KIT_SRAM_MODELS)/$$model; done; \
	  $(PYTHON) -c 'import json, os; print("\n".join("$(1)/rtl/" + os.path.basename(name) \
	      for name in json.load(open("$(1)/design.json"))["files"]))'; \
	  echo $(LATENCY_TEST_SRC)/tb/sqm_tb.sv; \
	  echo tests/sqm_tb_48.sv; } > $(2)/files.f
	$(call sim_list,$(LATENCY_TOP),$(2)/files.f,$(SIM_FLAGS) +test=latency +cases=$(2)/cases/) \
	    > $(2)/latency.log 2>&1; \
	echo $$? > $(2)/latency.rc
	grep -E '^(ERROR|FIGURE|alarm |BENCH)' $(2)/latency.log || true
endef

# Every close of both sweeps must change the alarm within 600 clk_div4
# cycles, LATENCY + 3 must stay within 600, and the run must pass.
latency-48: $(ECO_STAMPS)/eco_src.sha256
	$(call latency_run,$(LATENCY_SRC),$(LATENCY_WORK))
	test "$$(cat $(LATENCY_WORK)/latency.rc)" = 0 && test "$$(tail -n 1 $(LATENCY_WORK)/latency.log)" = "BENCH PASS" \
	    || { echo "latency-48: failed on $(LATENCY_SRC)"; exit 1; }

# The copy before the mend must fail on the latency itself: a verdict over
# 600 cycles, or a close refused because the verdict before was late.
latency-48-prior: $(ECO_STAMPS)/eco_src.sha256 prior-src
	$(call latency_run,$(PRIOR_SRC),$(LATENCY_DIR)/prior13)
	grep -q '^BENCH FAIL' $(LATENCY_DIR)/prior13/latency.log \
	    && grep -q -E '^ERROR .*(is over 600|so the close before has not changed it|is outside 1 to 600)' \
	        $(LATENCY_DIR)/prior13/latency.log \
	    || { echo "latency-48-prior: the run did not fail on the latency on $(PRIOR_SRC)"; exit 1; }

.PHONY: latency-48 latency-48-prior
