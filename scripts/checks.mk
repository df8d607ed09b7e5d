# ==========================================================================
# checks.mk
# Scan flush and four-state checks of both levels, and the load-loss measurement
# ==========================================================================

CHECK_SCRATCH ?= build/checks/scratch
CHECK_TIMEOUT ?= 1800

export CHECK_SCRATCH CHECK_TIMEOUT

# Chains cut by the self-test, one of each level's own
SCAN_SELFTEST_PART_CHAIN ?= 1
SCAN_SELFTEST_TOP_CHAIN  ?= 17

.PHONY: check-scan-part check-scan-top check-scan-selftest \
	check-four-state check-four-state-selftest load-loss

# --------------------------------------------------------------------------
# Scan flush
# --------------------------------------------------------------------------

check-scan-part:
	scripts/scan_flush.sh part

check-scan-top:
	scripts/scan_flush.sh top

# A clock gate whose test enable is tied low passes no shift clock while
# its functional enable is low. The flush must fail on a partition netlist
# with one intake entry's gate so tied, which the block bench cannot show.
SCAN_GATE_FAULT := u_intake\.g_channel\[8\]\.g_entry\[2\]\.u_gate\.u_cell

check-scan-selftest:
	scripts/scan_flush.sh part --selftest $(SCAN_SELFTEST_PART_CHAIN)
	scripts/scan_flush.sh top --selftest $(SCAN_SELFTEST_TOP_CHAIN)
	mkdir -p $(CHECK_SCRATCH)/gate_fault
	sed -e "/$(SCAN_GATE_FAULT) /{n;s/\.SCE([^)]*)/.SCE(1'b0)/;}" $${PART_NETLIST:-build/hb_part/final.v} \
		> $(CHECK_SCRATCH)/gate_fault/hb_part.v
	grep -A1 '$(SCAN_GATE_FAULT) ' $(CHECK_SCRATCH)/gate_fault/hb_part.v | grep -q "SCE(1'b0)"
	if PART_NETLIST=$(CHECK_SCRATCH)/gate_fault/hb_part.v SCAN_TAG=gate_fault scripts/scan_flush.sh part \
		> $(CHECK_SCRATCH)/gate_fault/flush.log 2>&1; then \
		echo "scan selftest: flush passed with a clock gate's test enable tied low"; exit 1; fi
	tail -n 1 $(CHECK_SCRATCH)/gate_fault/flush.log | grep '^SCAN FAIL hb_part'

# --------------------------------------------------------------------------
# Four-state
# --------------------------------------------------------------------------

check-four-state:
	scripts/four_state.sh part
	scripts/four_state.sh top

check-four-state-selftest:
	scripts/four_state.sh part --selftest
	scripts/four_state.sh top --selftest

# --------------------------------------------------------------------------
# Losses under random arrivals
# --------------------------------------------------------------------------

# The block bench's random_load run at one pulse width a run, widths 3 to
# 40 ticks, three seeds, 24 frames of load each: a measurement outside
# sign-off and CI (about 3 minutes with four runs side by side)
load-loss:
	scripts/load_loss.sh
