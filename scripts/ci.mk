# ==========================================================================
# ci.mk
# Continuous-integration steps and the floorplan check
# ==========================================================================

SIGNOFF   ?= signoff
CI_OUT    := build/ci
KIT_LEF   := $(KIT_DIR)/lef

.PHONY: ci ci-bench-part ci-bench-top ci-early-part ci-early-top \
	check-floorplan-part check-floorplan-top check-floorplan-selftest

# --------------------------------------------------------------------------
# Floorplan and scan targets of a placed level
# --------------------------------------------------------------------------

FLOORPLAN_CHECK = openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

PART_CHECK_ENV = CHECK_LEVEL=hb_part CHECK_CONFIG=flow/hb_part/config.mk \
	CHECK_CHAINS=4 CHECK_HALO=4.0 CHECK_UTILIZATION="45 62" \
	CHECK_LEFS="$(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
	$(KIT_LEF)/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef $(KIT_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"

TOP_CHECK_ENV = CHECK_LEVEL=hb_top CHECK_CONFIG=flow/hb_top/config.mk \
	CHECK_CHAINS=4 CHECK_HALO=4.0 CHECK_UTILIZATION="5 30" \
	CHECK_LEFS="$(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
	$(KIT_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/hb_part/views/hb_part.lef"

check-floorplan-part: $(PART)/place.def
	$(PART_CHECK_ENV) CHECK_DEF=$< $(FLOORPLAN_CHECK) > $(PART)/floorplan_check.log 2>&1 \
		|| (grep -E '^(FAIL|Error)' $(PART)/floorplan_check.log; exit 1)
	grep -E '^(PASS|FAIL)' $(PART)/floorplan_check.log

check-floorplan-top: build/hb_top/place.def
	$(TOP_CHECK_ENV) CHECK_DEF=$< $(FLOORPLAN_CHECK) > build/hb_top/floorplan_check.log 2>&1 \
		|| (grep -E '^(FAIL|Error)' build/hb_top/floorplan_check.log; exit 1)
	grep -E '^(PASS|FAIL)' build/hb_top/floorplan_check.log

# The check must fail on a partition whose calibration macro is turned
# upside down (S, which only a rotation gives).
check-floorplan-selftest: $(PART)/place.def
	mkdir -p $(CI_OUT)/selftest
	sed -E '/RM_IHPSG13_1P_1024x32_c2_bm_bist/ s/\) N ;/) S ;/' $< > $(CI_OUT)/selftest/rotated.def
	if $(PART_CHECK_ENV) CHECK_DEF=$(CI_OUT)/selftest/rotated.def $(FLOORPLAN_CHECK) \
		> $(CI_OUT)/selftest/floorplan.log 2>&1; then \
		echo "floorplan check passed a rotated macro"; exit 1; fi
	grep -E '^FAIL.*only N or FS' $(CI_OUT)/selftest/floorplan.log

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

CI_STEPS = ci-bench-part ci-bench-top ci-part check-floorplan-part check-floorplan-selftest \
	ci-early-part ci-early-top

ci:
	scripts/ci_steps.sh $(CI_STEPS)
