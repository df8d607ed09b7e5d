# ==========================================================================
# checks.mk
# Scan flush and four-state checks of both levels
# ==========================================================================

CHECK_SCRATCH ?= build/checks/scratch
CHECK_TIMEOUT ?= 1800

export CHECK_SCRATCH CHECK_TIMEOUT

# Chains cut by the self-test, one of each level's own
SCAN_SELFTEST_PART_CHAIN ?= 1
SCAN_SELFTEST_TOP_CHAIN  ?= 17

.PHONY: check-scan-part check-scan-top check-scan-selftest \
	check-four-state check-four-state-selftest

# --------------------------------------------------------------------------
# Scan flush
# --------------------------------------------------------------------------

check-scan-part:
	scripts/scan_flush.sh part

check-scan-top:
	scripts/scan_flush.sh top

check-scan-selftest:
	scripts/scan_flush.sh part --selftest $(SCAN_SELFTEST_PART_CHAIN)
	scripts/scan_flush.sh top --selftest $(SCAN_SELFTEST_TOP_CHAIN)

# --------------------------------------------------------------------------
# Four-state
# --------------------------------------------------------------------------

check-four-state:
	scripts/four_state.sh part
	scripts/four_state.sh top

check-four-state-selftest:
	scripts/four_state.sh part --selftest
	scripts/four_state.sh top --selftest
