# -----------------------------------------------------------------------------
# ready_edge.mk  AXI readies against aclk edges when rst_n falls
# -----------------------------------------------------------------------------

# The testbench runs on the current copy, where it must pass, and on the
# release 1.8 copy, whose readies fall at the instant rst_n falls, where it
# must fail on a ready that changes between aclk edges.
READY_EDGE_DIR   = $(BUILD)/ready_edge
READY_EDGE_LIMIT = 300

# $(call ready_edge_run,SOURCE,WORK): file list, log and exit code. A run
# past READY_EDGE_LIMIT seconds ends with code 124.
define ready_edge_run
	rm -rf $(2) && mkdir -p $(2)
	{ echo +define+FUNCTIONAL; \
	  for model in sg13g2_stdcell.v sg13g2_udp.v; do echo $(KIT_CELL_MODELS)/$$model; done; \
	  for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	               RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	               RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v; do \
	      echo $(KIT_SRAM_MODELS)/$$model; done; \
	  $(PYTHON) -c 'import json, os; print("\n".join("$(1)/rtl/" + os.path.basename(name) \
	      for name in json.load(open("$(1)/design.json"))["files"]))'; \
	  echo tests/ready_edge_tb.sv; } > $(2)/files.f
	timeout $(READY_EDGE_LIMIT) $(call sim_list,ready_edge_tb,$(2)/files.f,$(SIM_FLAGS)) \
	    > $(2)/ready_edge.log 2>&1; \
	echo $$? > $(2)/ready_edge.rc
	grep -h -E '^(FAIL|READY EDGE)' $(2)/ready_edge.log | head -n 12 || true
endef

# Every case must pass, with the pass line and exit code 0.
ready-edge: $(ECO_STAMPS)/eco_src.sha256
	$(call ready_edge_run,$(ECO_SRC),$(READY_EDGE_DIR)/eco)
	grep -q "^READY EDGE PASS " $(READY_EDGE_DIR)/eco/ready_edge.log \
	    && test "$$(cat $(READY_EDGE_DIR)/eco/ready_edge.rc)" = 0 \
	    || { echo "ready-edge: failed on $(ECO_SRC)"; exit 1; }

# The single-port derivative's copy (SP_SRC, 1p/1p.mk), whose slave and
# resets are those of the current copy, must pass too.
ready-edge-1p: $(SP_STAMPS)/1p_src.sha256
	$(call ready_edge_run,$(SP_SRC),$(READY_EDGE_DIR)/1p)
	grep -q "^READY EDGE PASS " $(READY_EDGE_DIR)/1p/ready_edge.log \
	    && test "$$(cat $(READY_EDGE_DIR)/1p/ready_edge.rc)" = 0 \
	    || { echo "ready-edge-1p: failed on $(SP_SRC)"; exit 1; }

# The release 1.8 copy must fail on its own checks, with a ready changing
# between aclk edges, not on a build or run error.
ready-edge-prior: $(PRIOR18_STAMP)
	$(call ready_edge_run,$(PRIOR18_SRC),$(READY_EDGE_DIR)/prior18)
	log=$(READY_EDGE_DIR)/prior18/ready_edge.log; \
	grep -q "^READY EDGE FAIL (" $$log && ! grep -q "^READY EDGE PASS" $$log \
	    && grep -q "^FAIL .*: a ready changed between aclk edges" $$log \
	    && test "$$(cat $(READY_EDGE_DIR)/prior18/ready_edge.rc)" != 124 \
	    || { echo "ready-edge-prior: did not fail as required on $(PRIOR18_SRC)"; exit 1; }

.PHONY: ready-edge ready-edge-1p ready-edge-prior
