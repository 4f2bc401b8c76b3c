# -----------------------------------------------------------------------------
# function.mk  Model, cases and testbench runs of the release 1.3 copy
# -----------------------------------------------------------------------------

ECO_BENCH_DIR  = $(ECO_DIR)/bench
ECO_CASES_DIR  = $(ECO_DIR)/cases
ECO_BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.split()[0][6:] \
    for a in json.load(open("$(ECO_SRC)/design.json"))["bench"]["plusargs"]))')

# The copy stays as the patches left it, without bytecode beside its model.
ECO_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

# =============================================================================
# Model and cases
# =============================================================================

eco-model-test: $(ECO_STAMPS)/eco_src.sha256
	$(ECO_PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/model

# The copy's cases must be exactly what the copy's generator writes.
eco-cases-check: $(ECO_STAMPS)/eco_src.sha256
	rm -rf $(ECO_CASES_DIR) && mkdir -p $(ECO_CASES_DIR)
	$(ECO_PYTHON) $(ECO_SRC)/tests/make_cases.py --n-taps 24 --output $(ECO_CASES_DIR)
	diff -r $(ECO_CASES_DIR) $(ECO_SRC)/tests/cases/bench

# =============================================================================
# Every testbench run of the copy in the four-state simulator
# =============================================================================

$(ECO_BENCH_DIR)/files.f: $(ECO_STAMPS)/eco_src.sha256
	mkdir -p $(@D)
	{ echo +define+FUNCTIONAL; \
	  for model in sg13g2_stdcell.v sg13g2_udp.v; do echo $(KIT_CELL_MODELS)/$$model; done; \
	  for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	               RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	               RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v; do \
	      echo $(KIT_SRAM_MODELS)/$$model; done; \
	  echo $(ECO_RTL_FILES) $(ECO_SRC)/tb/sqm_tb.sv | tr ' ' '\n'; } > $@

# A run fails on a non-zero exit as well, because the simulator reports a
# failed assertion and carries on to the bench's own verdict.
eco-bench-sim: $(ECO_BENCH_DIR)/files.f
	failed=""; \
	for run in $(ECO_BENCH_RUNS); do \
	    if $(call sim_list,sqm_tb,$<,+test=$$run) > $(ECO_BENCH_DIR)/$$run.log 2>&1 \
	        && test "$$(tail -1 $(ECO_BENCH_DIR)/$$run.log)" = "BENCH PASS"; then \
	        echo "PASS $$run"; \
	    else \
	        echo "FAIL $$run"; \
	        failed="$$failed $$run"; \
	    fi; \
	done; \
	test -z "$$failed"

.PHONY: eco-model-test eco-cases-check eco-bench-sim
