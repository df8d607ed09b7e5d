# ==========================================================================
# release.mk
# Full sign-off of both levels and the block's extra rule decks
# ==========================================================================

.PHONY: views-top record signoff signoff-part signoff-top own-checks drc-extra-top drc-extra-part \
	check-area-markers check-area-markers-selftest check-space-markers check-space-markers-selftest

views-top: $(TOP)/views/hb_top.lef $(TOP)/views/hb_top_slow.lib \
	$(TOP)/views/hb_top_typ.lib $(TOP)/views/hb_top_fast.lib

# --------------------------------------------------------------------------
# Full sign-off: both levels from the sources, then the project's own
# checks
# --------------------------------------------------------------------------

# The partition must pass whole before the block, whose levels check reads
# the partition's report. A release run applies the release bars and
# compares its main figures with runs/signoff.csv, which a change that
# moves them renews first by make record.
SIGNOFF_FLAGS      ?= --release
SIGNOFF_CORES_part ?= 8
SIGNOFF_CORES_top  ?= 10
RECORD_CHECKS      := bench,size,placement,routing,power,slack,constrained,exceptions

record: gds-part views-part gds-top
	$(SIGNOFF) run signoff/hb_part.toml --only $(RECORD_CHECKS) --record -j $(SIGNOFF_CORES_part) \
		--out build/so/record_hb_part
	$(SIGNOFF) run signoff/hb_top.toml --only $(RECORD_CHECKS) --record -j $(SIGNOFF_CORES_top) \
		--out build/so/record_hb_top

signoff-part: gds-part views-part
	$(SIGNOFF) run signoff/hb_part.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES_part) --out build/signoff/hb_part

signoff-top: signoff-part gds-top
	$(SIGNOFF) run signoff/hb_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES_top) --out build/signoff/hb_top

# The view read-back compares the hand-off views with the block's sign-off
own-checks: gds-top
	scripts/ci_steps.sh check-floorplan-part check-floorplan-top check-floorplan-selftest \
		check-scan-part check-scan-top check-scan-selftest check-four-state check-four-state-selftest \
		check-flat-timing check-clocks check-timing-selftest check-views check-views-selftest \
		check-spares-part check-spares-top check-spares-selftest cell-kinds

signoff:
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory own-checks

# --------------------------------------------------------------------------
# Extra rule decks of the block, and their minimum-area markers measured on
# the whole layout
# --------------------------------------------------------------------------

# The block's sign-off leaves the extra rules out, as at a release. This run
# of the DRC alone keeps them, from a copy of the configuration without its
# [decks] table. Two of its decks run for hours on this die, and the markers
# of the others can be measured as soon as their reports are written.
EXTRA_DRC    := build/so/top_drc_extra
EXTRA_CONFIG := build/so/hb_top_extra.toml

# The command stops a deck after 60 minutes times the patience. The
# latch-up deck was stopped at 180 minutes, so this run gets 300.
$(EXTRA_CONFIG): signoff/hb_top.toml
	mkdir -p $(dir $@)
	sed -e '/^\[decks\]/d' -e '/^extra_rules *=/d' -e '/^include *=/a patience = 5' $< > $@

drc-extra-top: $(EXTRA_CONFIG) gds-top
	$(SIGNOFF) run $(EXTRA_CONFIG) --only drc -j 4 --out $(EXTRA_DRC)

# The partition's configuration keeps the extra rules, which its release
# run leaves out as the command's release bar does above 10,000 cells. This
# run of its DRC alone, without the release bars, runs them on the same layout.
EXTRA_DRC_PART := build/so/part_drc_extra

drc-extra-part: gds-part
	$(SIGNOFF) run signoff/hb_part.toml --only drc -j 4 --out $(EXTRA_DRC_PART)

AREA_REPORTS = $(wildcard $(EXTRA_DRC)/drc/*.lyrdb)
AREA_LAYOUT  = $(TOP_RESULTS)/6_final.gds

check-area-markers:
	test -n "$(AREA_REPORTS)" || (echo "no DRC report of the block"; exit 1)
	for report in $(AREA_REPORTS); do \
		python3 scripts/check_area_markers.py $$report $(AREA_LAYOUT) hb_top || exit 1; \
	done

# Spacing markers of the block's back-end deck, judged on the whole layout
SPACE_REPORT = $(EXTRA_DRC)/drc/back.lyrdb

check-space-markers:
	test -f $(SPACE_REPORT) || (echo "no back-end DRC report of the block"; exit 1)
	python3 scripts/check_space_markers.py $(SPACE_REPORT) $(AREA_LAYOUT) hb_top

# The check must find the markers again on the cut layout that the DRC read.
check-space-markers-selftest:
	if python3 scripts/check_space_markers.py $(SPACE_REPORT) $(EXTRA_DRC)/drc/checked.gds hb_top \
		> build/checks/space_selftest.log 2>&1; then echo "space check passed the cut layout"; exit 1; fi
	grep -q '^FAIL  M' build/checks/space_selftest.log

# The check must fail when the minimum is raised above the polygons' area.
# Ten times the rule's minimum lies above every polygon that these markers
# have shown, cut or whole.
check-area-markers-selftest:
	if python3 scripts/check_area_markers.py $(EXTRA_DRC)/drc/extra5.lyrdb $(AREA_LAYOUT) hb_top \
		--min-scale 10 > build/checks/area_selftest.log 2>&1; then \
		echo "area check passed with a raised minimum"; exit 1; fi
	grep -q '^FAIL  M' build/checks/area_selftest.log
