# -----------------------------------------------------------------------------
# fixes.mk  Tests of the changes after release 1.3
# -----------------------------------------------------------------------------

# Each test runs on the current copy, where it must pass, and on a copy
# without the change that it tests, where it must fail: the release 1.3 copy
# (build/prior13/src, eco/eco.mk) for the changes of release 1.8, and the
# release 1.8 copy for the ready flag of release 1.9.

# The release 1.8 copy: every patch but the ready flag's
PRIOR18_SRC     = $(BUILD)/prior18/src
PRIOR18_STAMP   = $(BUILD)/prior18/stamps/prior18_src.sha256
PRIOR18_PATCHES = $(filter-out fixes/ready_rtl.patch,$(ECO_PATCHES))

$(eval $(call content_stamp,prior18_src,eco/series fixes/series $(PRIOR18_PATCHES) design.json $(FROZEN_RTL_FILES) \
    $(wildcard tb/* model/*.py tests/cases/bench/*) tests/make_cases.py tests/reset_xcheck.sh \
    tests/reset_xcheck_tb.sv))
$(PRIOR18_STAMP): $(STAMPS)/prior18_src.sha256
	rm -rf $(PRIOR18_SRC) && mkdir -p $(PRIOR18_SRC) $(@D)
	cp -r --parents $(ECO_COPIED) $(PRIOR18_SRC)/
	rm -rf $(PRIOR18_SRC)/model/__pycache__
	for patch in $(PRIOR18_PATCHES); do \
	    patch -d $(PRIOR18_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@

prior18-src: $(PRIOR18_STAMP)

include tests/reset_race.mk
include tests/latency.mk
include tests/ready_edge.mk

fixes-tests: reset-race reset-race-prior reset-race-handshake reset-race-handshake-prior latency-48 latency-48-prior \
    ready-edge ready-edge-1p ready-edge-prior

fixes-ci: fixes-tests

.PHONY: fixes-tests fixes-ci prior18-src
