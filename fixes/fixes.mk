# -----------------------------------------------------------------------------
# fixes.mk  Tests of the release 1.8 changes
# -----------------------------------------------------------------------------

# Each test runs on the current copy, where it must pass, and on the release
# 1.3 copy without the release 1.8 patches, where it must fail. The handshake
# target is a listed miss (verification, section 12).
include tests/reset_race.mk
include tests/latency.mk

fixes-tests: reset-race reset-race-prior reset-race-handshake latency-48 latency-48-prior

fixes-ci: fixes-tests

.PHONY: fixes-tests fixes-ci
