# ==========================================================================
# ci.mk
# Continuous-integration steps and the floorplan check
# ==========================================================================

SIGNOFF   ?= signoff
CI_OUT    := build/ci
KIT_LEF   := $(KIT_DIR)/lef

.PHONY: ci ci-bench ci-bench-part ci-bench-top ci-early-part ci-early-top \
	check-floorplan-part check-floorplan-top check-floorplan-selftest

# --------------------------------------------------------------------------
# Floorplan and scan targets of a placed level
# --------------------------------------------------------------------------

FLOORPLAN_CHECK = $(LAYOUT_SCRIPT) -no_init scripts/check_floorplan.tcl

# The utilization window is judged on the floorplan database. The partition's
# outline was sized at 52%, and 3 points either side hold the floorplan's tie
# cells (0.8 points) and the netlist changes since then. An outline 2% off in
# width and height gives 48.0% or 55.3% and fails. The top's outline gives
# 16.2%, and 2% off gives 14.4% or 18.4%, so its window is 14.5 to 18%.
PART_CHECK_ENV = CHECK_LEVEL=hb_part CHECK_CONFIG=flow/hb_part/config.mk \
	CHECK_CHAINS=4 CHECK_HALO="RM_* 4.0" CHECK_UTILIZATION="49 55" \
	CHECK_LEFS="$(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
	$(KIT_LEF)/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef $(KIT_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"

TOP_CHECK_ENV = CHECK_LEVEL=hb_top CHECK_CONFIG=flow/hb_top/config.mk \
	CHECK_CHAINS=4 CHECK_HALO="hb_part 5.04 RM_* 10.08" CHECK_UTILIZATION="14.5 18" \
	CHECK_LEFS="$(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
	$(KIT_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(CHECK_PART_LEF)"

# The placed DEF, the partition abstract and the log of each check
CHECK_DEF_part     ?= $(PART)/place.def
CHECK_DEF_top      ?= $(TOP)/place.def
CHECK_PART_LEF     ?= $(PART_VIEWS)/hb_part.lef
FLOORPLAN_LOG_part ?= $(PART)/floorplan_check.log
FLOORPLAN_LOG_top  ?= $(TOP)/floorplan_check.log

check-floorplan-part: $(CHECK_DEF_part) $(PART)/floorplan.def
	$(PART_CHECK_ENV) CHECK_DEF=$< CHECK_FLOORPLAN_DEF=$(PART)/floorplan.def $(FLOORPLAN_CHECK) \
		> $(FLOORPLAN_LOG_part) 2>&1 || (grep -E '^(FAIL|Error)' $(FLOORPLAN_LOG_part); exit 1)
	grep -E '^(PASS|FAIL|NOTE)' $(FLOORPLAN_LOG_part)

check-floorplan-top: $(CHECK_DEF_top) $(TOP)/floorplan.def
	$(TOP_CHECK_ENV) CHECK_DEF=$< CHECK_FLOORPLAN_DEF=$(TOP)/floorplan.def $(FLOORPLAN_CHECK) \
		> $(FLOORPLAN_LOG_top) 2>&1 || (grep -E '^(FAIL|Error)' $(FLOORPLAN_LOG_top); exit 1)
	grep -E '^(PASS|FAIL|NOTE)' $(FLOORPLAN_LOG_top)

# The check must fail on a partition whose calibration macro is turned
# upside down (S, which only a rotation gives), and on an outline a tenth
# wider and higher than the partition's with the same cells.
check-floorplan-selftest: $(CHECK_DEF_part) $(PART)/floorplan.def
	mkdir -p $(CI_OUT)/selftest
	sed -E '/RM_IHPSG13_1P_1024x32_c2_bm_bist/ s/\) N ;/) S ;/' $< > $(CI_OUT)/selftest/rotated.def
	if $(PART_CHECK_ENV) CHECK_DEF=$(CI_OUT)/selftest/rotated.def CHECK_FLOORPLAN_DEF=$(PART)/floorplan.def \
		$(FLOORPLAN_CHECK) > $(CI_OUT)/selftest/floorplan.log 2>&1; then \
		echo "floorplan check passed a rotated macro"; exit 1; fi
	grep -E '^FAIL.*only N or FS' $(CI_OUT)/selftest/floorplan.log
	awk '/^DIEAREA/ { for (i = 1; i <= NF; i++) if ($$i ~ /^[0-9]+$$/) $$i = int($$i * 1.1) } \
		/^ROW / { $$4 = int($$4 * 1.1); $$5 = int($$5 * 1.1); $$8 = int($$8 * 1.1) } { print }' \
		$(PART)/floorplan.def > $(CI_OUT)/selftest/wide.def
	if $(PART_CHECK_ENV) CHECK_DEF=$< CHECK_FLOORPLAN_DEF=$(CI_OUT)/selftest/wide.def \
		$(FLOORPLAN_CHECK) > $(CI_OUT)/selftest/outline.log 2>&1; then \
		echo "floorplan check passed a wide outline"; exit 1; fi
	grep -E '^FAIL.*utilization at the floorplan' $(CI_OUT)/selftest/outline.log

# --------------------------------------------------------------------------
# Sign-off command: lock, design, bench and mutants; early constraints
# --------------------------------------------------------------------------

ci-bench-part:
	$(SIGNOFF) run signoff/hb_part.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/part_bench

ci-bench-top:
	$(SIGNOFF) run signoff/hb_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/top_bench

ci-early-part: $(PART)/place.def
	$(SIGNOFF) run signoff/hb_part.toml --early $< -j 4 --out $(CI_OUT)/part_early

ci-early-top: synth-top
	$(SIGNOFF) run signoff/hb_top.toml --early build/hb_top/synth/hb_top.v -j 4 --out $(CI_OUT)/top_early

# --------------------------------------------------------------------------
# All steps, counted
# --------------------------------------------------------------------------

# Both levels' function checks run side by side, four jobs each
ci-bench:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-bench-part ci-bench-top

CI_STEPS = ci-bench ci-part check-floorplan-part check-floorplan-selftest \
	check-spares-placed-part check-spares-selftest ci-early-part ci-early-top

ci:
	scripts/ci_steps.sh $(CI_STEPS)
