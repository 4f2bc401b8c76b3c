# -----------------------------------------------------------------------------
# tests.mk  Tests of the derivative's capture ports
# -----------------------------------------------------------------------------

SP_TEST_DIR = $(SP_DIR)/tests

# =============================================================================
# Read order at shared edges
# =============================================================================

# One port and one single-port bank with the clock unit. The frozen clock
# unit gives the order of silicon and the RTL, the clock unit of eb723e5 the
# order of the netlists simulated without delays.
SP_PORT_LIBS  = $(DIVIDER_LIBS) $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SP_PORT_BENCH = +define+FUNCTIONAL rtl/sqm_sync.sv rtl/sqm_clkmux.sv rtl/sram_1p_512x32.sv \
    tests/cap_port_order_tb.sv
SP_PORT_RTL   = rtl/sqm_clkrst.sv $(SP_SRC)/rtl/sqm_cap_port.sv
SP_PORT_NET   = tests/cases/sqm_clkrst_eb723e5.sv $(SP_SRC)/rtl/sqm_cap_port.sv
SP_PORT_DEPS  = $(SP_STAMPS)/1p_src.sha256 rtl/sqm_clkrst.sv tests/cases/sqm_clkrst_eb723e5.sv \
    $(filter-out +define+%,$(SP_PORT_BENCH))

# Verdict of a log: the last PASS or FAIL line, empty when there is none
sp_verdict = $$(grep -E '^(PASS|FAIL)$$' $(1) | tail -1)

1p-port-order: $(SP_PORT_DEPS)
	mkdir -p $(SP_TEST_DIR)
	$(call sim_unit,cap_port_order_tb,$(SP_PORT_LIBS),$(SP_PORT_RTL) $(SP_PORT_BENCH),) \
	    > $(SP_TEST_DIR)/order_rtl.log 2>&1 || { tail -20 $(SP_TEST_DIR)/order_rtl.log; exit 1; }
	tail -2 $(SP_TEST_DIR)/order_rtl.log
	test "$(call sp_verdict,$(SP_TEST_DIR)/order_rtl.log)" = PASS
	$(call sim_unit,cap_port_order_tb,$(SP_PORT_LIBS),$(SP_PORT_NET) $(SP_PORT_BENCH),) \
	    > $(SP_TEST_DIR)/order_netlist.log 2>&1 || { tail -20 $(SP_TEST_DIR)/order_netlist.log; exit 1; }
	tail -2 $(SP_TEST_DIR)/order_netlist.log
	test "$(call sp_verdict,$(SP_TEST_DIR)/order_netlist.log)" = PASS

# The faulty port loads its word at a shared edge. In the netlist order the
# read register takes the word of the next request, and in both orders the
# word changes at a shared edge. The derivative's port given the inverted
# phase bit reads the macro at shared edges.
1p-port-order-fails: $(SP_PORT_DEPS) tests/cases/sqm_cap_port_shared.sv
	mkdir -p $(SP_TEST_DIR)
	! $(call sim_unit,cap_port_order_tb,$(SP_PORT_LIBS),tests/cases/sqm_clkrst_eb723e5.sv \
	    tests/cases/sqm_cap_port_shared.sv $(SP_PORT_BENCH),) > $(SP_TEST_DIR)/shared_netlist.log 2>&1
	test "$(call sp_verdict,$(SP_TEST_DIR)/shared_netlist.log)" = FAIL
	grep -q "^ORDER capture port read register took .* the word of request k+1$$" $(SP_TEST_DIR)/shared_netlist.log
	grep -c "^ORDER capture port read register took" $(SP_TEST_DIR)/shared_netlist.log
	! $(call sim_unit,cap_port_order_tb,$(SP_PORT_LIBS),rtl/sqm_clkrst.sv \
	    tests/cases/sqm_cap_port_shared.sv $(SP_PORT_BENCH),) > $(SP_TEST_DIR)/shared_rtl.log 2>&1
	test "$(call sp_verdict,$(SP_TEST_DIR)/shared_rtl.log)" = FAIL
	grep -q "^ORDER capture port rd_word changed at the shared edge" $(SP_TEST_DIR)/shared_rtl.log
	grep -c "^ORDER capture port rd_word changed at the shared edge" $(SP_TEST_DIR)/shared_rtl.log
	! $(call sim_unit,cap_port_order_tb,$(SP_PORT_LIBS),$(SP_PORT_RTL) $(SP_PORT_BENCH),+invert_mid) \
	    > $(SP_TEST_DIR)/inverted_mid.log 2>&1
	test "$(call sp_verdict,$(SP_TEST_DIR)/inverted_mid.log)" = FAIL
	grep -q "^ORDER capture port macro read of address [0-9]* at the shared edge" $(SP_TEST_DIR)/inverted_mid.log
	grep -c "^ORDER capture port macro read of address [0-9]* at the shared edge" $(SP_TEST_DIR)/inverted_mid.log

# A write forced at a shared edge while a request is held must fail the run
# through the port's assertion.
1p-port-conflict-fails: $(SP_PORT_DEPS)
	mkdir -p $(SP_TEST_DIR)
	! $(call sim_unit,cap_port_order_tb,$(SP_PORT_LIBS),$(SP_PORT_RTL) $(SP_PORT_BENCH),+conflict) \
	    > $(SP_TEST_DIR)/conflict.log 2>&1
	grep -Eq '^(PASS|FAIL)$$' $(SP_TEST_DIR)/conflict.log
	grep "^CONFLICT forced" $(SP_TEST_DIR)/conflict.log
	grep -q "a_port_conflict" $(SP_TEST_DIR)/conflict.log

# Sign-off's mutant of a word register bit inverted at its output (bit 18
# of u_cap0_port) survives the testbench, which judges the spectrum within a
# tolerance. The order test must catch what it does at the FFT, bit 18 of
# every word read from the bank inverted.
SP_PORT_MUTANT = $(SP_TEST_DIR)/sqm_cap_port_bit18.sv

$(SP_PORT_MUTANT): $(SP_STAMPS)/1p_src.sha256
	mkdir -p $(@D)
	sed "s/rd_word <= mem_rdata;/rd_word <= mem_rdata ^ 32'h0004_0000;/" $(SP_SRC)/rtl/sqm_cap_port.sv > $@
	! cmp -s $@ $(SP_SRC)/rtl/sqm_cap_port.sv

1p-port-word-fails: $(SP_PORT_DEPS) $(SP_PORT_MUTANT)
	! $(call sim_unit,cap_port_order_tb,$(SP_PORT_LIBS),rtl/sqm_clkrst.sv $(SP_PORT_MUTANT) \
	    $(SP_PORT_BENCH),) > $(SP_TEST_DIR)/word_bit.log 2>&1
	test "$(call sp_verdict,$(SP_TEST_DIR)/word_bit.log)" = FAIL
	grep -q "^ORDER capture port read register took" $(SP_TEST_DIR)/word_bit.log
	grep -c "^ORDER capture port read register took" $(SP_TEST_DIR)/word_bit.log

# =============================================================================
# Mode changes on the whole RTL
# =============================================================================

# The derivative's RTL and the kit's models, as the testbench runs take them
SP_MODES_FILES  = $(SP_TEST_DIR)/modes.f
SP_MODES_GROUPS = stop hold tapclose holdclear

$(SP_MODES_FILES): $(SP_BENCH_DIR)/files.f tests/cap_port_modes_tb.sv
	mkdir -p $(@D)
	grep -v '/tb/sqm_tb\.sv$$' $< > $@
	echo tests/cap_port_modes_tb.sv >> $@

# A group passes on a zero exit, a PASS verdict and no a_port_conflict
# message. The forced group must fail through both conflict checks.
1p-port-modes: $(SP_MODES_FILES)
	failed=""; \
	for group in $(SP_MODES_GROUPS); do \
	    log=$(SP_TEST_DIR)/modes_$$group.log; \
	    if $(call sim_list,cap_port_modes_tb,$<,+group=$$group) > $$log 2>&1 \
	        && test "$(call sp_verdict,$$log)" = PASS && ! grep -q a_port_conflict $$log; then \
	        echo "PASS $$group"; \
	    else \
	        echo "FAIL $$group"; \
	        grep -E '^(ERROR|CONFLICT)' $$log | head -5; \
	        failed="$$failed $$group"; \
	    fi; \
	done; \
	log=$(SP_TEST_DIR)/modes_forced.log; \
	if ! $(call sim_list,cap_port_modes_tb,$<,+group=forced) > $$log 2>&1 \
	    && test "$(call sp_verdict,$$log)" = FAIL && grep -q "^CONFLICT bank 0" $$log \
	    && grep -q a_port_conflict $$log; then \
	    echo "FAIL forced, as it must"; \
	else \
	    echo "forced conflict not reported"; \
	    failed="$$failed forced"; \
	fi; \
	test -z "$$failed"

.PHONY: 1p-port-order 1p-port-order-fails 1p-port-conflict-fails 1p-port-word-fails 1p-port-modes
