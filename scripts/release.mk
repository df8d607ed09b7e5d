# ==========================================================================
# release.mk
# Hand-off views and the full sign-off of both levels
# ==========================================================================

HANDOFF := build/handoff

.PHONY: handoff views-top signoff signoff-part signoff-top own-checks

views-top: $(TOP)/views/hb_top.lef $(TOP)/views/hb_top_slow.lib \
	$(TOP)/views/hb_top_typ.lib $(TOP)/views/hb_top_fast.lib

# --------------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty, netlist, parasitics, constraints
# --------------------------------------------------------------------------

handoff: gds-part views-part gds-top views-top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/hb_part $(HANDOFF)/hb_top
	cp $(PART_RESULTS)/6_final.gds $(HANDOFF)/hb_part/hb_part.gds
	cp $(PART_RESULTS)/6_final.v $(HANDOFF)/hb_part/hb_part.v
	cp $(PART_RESULTS)/6_final.spef $(HANDOFF)/hb_part/hb_part.spef
	cp $(PART)/views/hb_part.lef $(PART)/views/hb_part_slow.lib $(PART)/views/hb_part_typ.lib \
		$(PART)/views/hb_part_fast.lib $(HANDOFF)/hb_part/
	cp constraints/hb_part_*.sdc $(HANDOFF)/hb_part/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/hb_top/hb_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/hb_top/hb_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/hb_top/hb_top.spef
	cp $(TOP)/views/hb_top.lef $(TOP)/views/hb_top_slow.lib $(TOP)/views/hb_top_typ.lib \
		$(TOP)/views/hb_top_fast.lib $(HANDOFF)/hb_top/
	cp constraints/hb_top_*.sdc $(HANDOFF)/hb_top/
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF)"

# --------------------------------------------------------------------------
# Full sign-off: both levels from the sources, then the project's own checks
# --------------------------------------------------------------------------

# The partition must pass whole before the block, whose levels check reads
# the partition's report.
signoff-part: gds-part views-part
	$(SIGNOFF) run signoff/hb_part.toml --out build/signoff/hb_part

signoff-top: signoff-part gds-top
	$(SIGNOFF) run signoff/hb_top.toml --out build/signoff/hb_top

own-checks: gds-top
	scripts/ci_steps.sh check-floorplan-part check-floorplan-top check-floorplan-selftest \
		check-scan-part check-scan-top check-scan-selftest check-four-state check-four-state-selftest \
		check-flat-timing check-clocks check-timing-selftest

signoff: handoff
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory own-checks
