# -----------------------------------------------------------------------------
# reset_race.mk  Reset assertion races at the AXI crossing
# -----------------------------------------------------------------------------

# RACE_SRC is a patched copy with design.json and rtl/, by default the
# current release's. Each copy gets its own folder under RACE_DIR, named
# after the folder that holds the copy (build/eco/src runs in eco).
RACE_SRC       ?= $(BUILD)/eco/src
RACE_PRIOR_SRC  = $(BUILD)/prior13/src
RACE_DIR        = $(BUILD)/reset_race
RACE_SCENARIOS  = 1 2 3
RACE_TIME_LIMIT = 60

race_work = $(RACE_DIR)/$(notdir $(patsubst %/,%,$(dir $(1))))

# The default copy is brought up to date by its own patch rule.
RACE_SRC_READY = $(if $(filter $(BUILD)/eco/src,$(RACE_SRC)),$(BUILD)/eco/stamps/eco_src.sha256,$(RACE_SRC)/design.json)

# $(call race_prepare,SOURCE,WORK): flop list, include and file list of a copy
define race_prepare
	rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) tests/reset_race_flops.py --source $(1) --output $(2) \
	    --liberty $(EQUIV_STDCELL_LIB) $(EQUIV_SRAM_LIBS)
	{ echo +define+FUNCTIONAL; \
	  for model in sg13g2_stdcell.v sg13g2_udp.v; do echo $(KIT_CELL_MODELS)/$$model; done; \
	  for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	               RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	               RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v; do \
	      echo $(KIT_SRAM_MODELS)/$$model; done; \
	  cat $(2)/rtl.f; \
	  echo +incdir+$(2); \
	  echo tests/reset_race_tb.sv; } > $(2)/files.f
endef

# $(call race_run,WORK): every scenario, with its log and exit code. A
# scenario that runs past RACE_TIME_LIMIT seconds ends with code 124.
define race_run
	for scenario in $(RACE_SCENARIOS); do \
	    timeout $(RACE_TIME_LIMIT) $(call sim_list,reset_race_tb,$(1)/files.f,$(SIM_FLAGS) +scenario=$$scenario) \
	        > $(1)/scenario_$$scenario.log 2>&1; \
	    echo $$? > $(1)/scenario_$$scenario.rc; \
	    grep -h -E '^(NOTE|FAIL|RESET RACE)' $(1)/scenario_$$scenario.log || true; \
	done
endef

# Every scenario must print its pass line and end with exit code 0.
reset-race: $(RACE_SRC_READY)
	$(call race_prepare,$(RACE_SRC),$(call race_work,$(RACE_SRC)))
	$(call race_run,$(call race_work,$(RACE_SRC)))
	failed=""; \
	for scenario in $(RACE_SCENARIOS); do \
	    log=$(call race_work,$(RACE_SRC))/scenario_$$scenario; \
	    grep -q "^RESET RACE PASS scenario $$scenario " $$log.log && test "$$(cat $$log.rc)" = 0 \
	        || failed="$$failed $$scenario"; \
	done; \
	test -z "$$failed" || { echo "reset-race: scenarios$$failed failed on $(RACE_SRC)"; exit 1; }

# The copy before the mend must fail every scenario on its own checks, not
# on a build or run error. Its patch rule is in eco/eco.mk.
reset-race-prior: $(BUILD)/prior13/stamps/prior_src.sha256
	$(call race_prepare,$(RACE_PRIOR_SRC),$(call race_work,$(RACE_PRIOR_SRC)))
	$(call race_run,$(call race_work,$(RACE_PRIOR_SRC)))
	passed=""; \
	for scenario in $(RACE_SCENARIOS); do \
	    log=$(call race_work,$(RACE_PRIOR_SRC))/scenario_$$scenario.log; \
	    grep -q "^RESET RACE FAIL scenario $$scenario " $$log && ! grep -q "^RESET RACE PASS" $$log \
	        || passed="$$passed $$scenario"; \
	done; \
	test -z "$$passed" || { echo "reset-race-prior: scenarios$$passed did not fail on $(RACE_PRIOR_SRC)"; exit 1; }

# The handshake edge with the master's view at the ports: master and slave
# must see the same handshake in every variant. It must pass on the current
# copy and fail on the release 1.8 copy (PRIOR18_SRC, fixes/fixes.mk), whose
# readies fall at the instant rst_n falls.
RACE_HANDSHAKE_FLAGS = $(SIM_FLAGS) +scenario=3 +view=ports

# $(call race_handshake_run,SOURCE,WORK): log and exit code of the ports' view
define race_handshake_run
	$(call race_prepare,$(1),$(2))
	timeout $(RACE_TIME_LIMIT) $(call sim_list,reset_race_tb,$(2)/files.f,$(RACE_HANDSHAKE_FLAGS)) \
	    > $(2)/scenario_3.log 2>&1; \
	echo $$? > $(2)/scenario_3.rc; \
	grep -h -E '^(NOTE|FAIL|RESET RACE)' $(2)/scenario_3.log | tail -n 20 || true
endef

RACE_HANDSHAKE_DIR       = $(call race_work,$(RACE_SRC))_handshake
RACE_HANDSHAKE_PRIOR_DIR = $(RACE_DIR)/prior18_handshake

reset-race-handshake: $(RACE_SRC_READY)
	$(call race_handshake_run,$(RACE_SRC),$(RACE_HANDSHAKE_DIR))
	log=$(RACE_HANDSHAKE_DIR)/scenario_3; \
	grep -q "^RESET RACE HANDSHAKE PASS scenario 3 " $$log.log && test "$$(cat $$log.rc)" = 0 \
	    || { echo "reset-race-handshake: failed on $(RACE_SRC)"; exit 1; }

reset-race-handshake-prior: $(PRIOR18_STAMP)
	$(call race_handshake_run,$(PRIOR18_SRC),$(RACE_HANDSHAKE_PRIOR_DIR))
	log=$(RACE_HANDSHAKE_PRIOR_DIR)/scenario_3; \
	grep -q "^RESET RACE HANDSHAKE FAIL scenario 3 " $$log.log && ! grep -q "^RESET RACE HANDSHAKE PASS" $$log.log \
	    && test "$$(cat $$log.rc)" != 124 \
	    || { echo "reset-race-handshake-prior: did not fail as required on $(PRIOR18_SRC)"; exit 1; }

.PHONY: reset-race reset-race-prior reset-race-handshake reset-race-handshake-prior
