# ==========================================================================
# eco.mk
# Release 1.2: the patched copy of the RTL and bench
# ==========================================================================
#
# The frozen release's RTL and bench stay as they are. The patches in eco/
# apply to a copy under build/eco/src, which the ECO's synthesis, its
# sign-off configurations and its design files read.

ECO          := build/eco
ECO_SRC      := $(ECO)/src
ECO_PATCHES  := eco/rtl.patch eco/tb.patch
ECO_FROZEN   := $(sort $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.v))

.PHONY: eco-src

eco-src: $(ECO_SRC)/done

$(ECO)/stamp/src.sha: FORCE
	@flow/common/stamp.sh $@ $(ECO_PATCHES) $(ECO_FROZEN)

# A fresh copy each time, so that a patch never applies twice
$(ECO_SRC)/done: $(ECO)/stamp/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),grep -q '^@@ ' $(patch) && \
		patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(patch) &&) true
	cp $< $@

# --------------------------------------------------------------------------
# ECO levels
# --------------------------------------------------------------------------

# Each level's ECO starts from its frozen routed database, as make builds
# it for release 1.1.1, and ends in the stock flow's finishing steps under
# the flow variant eco.
ECO_PART         := $(ECO)/hb_part
ECO_PART_RESULTS := $(ECO_PART)/orfs/results/ihp-sg13g2/hb_part/eco
ECO_PART_SOURCES  = $(PART_SOURCES:%=$(ECO_SRC)/%)
ECO_TOP          := $(ECO)/hb_top
ECO_TOP_RESULTS  := $(ECO_TOP)/orfs/results/ihp-sg13g2/hb_top/eco
ECO_TOP_SOURCES   = $(TOP_SOURCES:%=$(ECO_SRC)/%)
ECO_THREADS      ?= 4

# Repair of the new cones aims above the routed result, whose wires the
# placement's estimate does not see.
ECO_SETUP_MARGIN ?= 0.2
ECO_HOLD_MARGIN  ?= 0.1

ECO_PART_VIEWS := $(ECO_PART)/views
ECO_PART_GDS   := $(ECO_PART_RESULTS)/6_final.gds
ECO_PART_VIEW_FILES := $(ECO_PART_VIEWS)/hb_part.lef $(ECO_PART_VIEWS)/hb_part_slow.lib \
	$(ECO_PART_VIEWS)/hb_part_typ.lib $(ECO_PART_VIEWS)/hb_part_fast.lib
ECO_TOP_SLOW_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_DIR)/lib/$(TOP_MEMORY)_slow_1p08V_125C.lib $(ECO_PART_VIEWS)/hb_part_slow.lib
ECO_TOP_TYP_LIBS  := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT_DIR)/lib/$(TOP_MEMORY)_typ_1p20V_25C.lib $(ECO_PART_VIEWS)/hb_part_typ.lib
ECO_TOP_FAST_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT_DIR)/lib/$(TOP_MEMORY)_fast_1p32V_m55C.lib $(ECO_PART_VIEWS)/hb_part_fast.lib
ECO_TOP_slow_LIBS = $(ECO_TOP_SLOW_LIBS)
ECO_TOP_typ_LIBS  = $(ECO_TOP_TYP_LIBS)
ECO_TOP_fast_LIBS = $(ECO_TOP_FAST_LIBS)

ECO_PART_LEFS := $(KIT_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(PART_MEMORIES),$(KIT_DIR)/lef/$(m).lef)
ECO_TOP_LEFS  := $(KIT_DIR)/lef/sg13g2_stdcell.lef $(KIT_DIR)/lef/$(TOP_MEMORY).lef $(ECO_PART_VIEWS)/hb_part.lef

.PHONY: eco-part eco-top eco-views-part eco-views-top eco-frozen-tables eco-frozen-update eco

eco-part: $(ECO_PART)/final.def
eco-views-part: $(ECO_PART_VIEW_FILES)
eco-top: $(ECO_TOP)/final.def
eco-views-top: $(ECO_TOP)/views/hb_top.lef $(ECO_TOP)/views/hb_top_slow.lib \
	$(ECO_TOP)/views/hb_top_typ.lib $(ECO_TOP)/views/hb_top_fast.lib
eco: eco-part eco-views-part eco-top eco-frozen-tables

# --------------------------------------------------------------------------
# Stamps
# --------------------------------------------------------------------------

$(ECO)/%/synth/sources.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(ECO_$(if $(filter hb_part,$*),PART,TOP)_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_PART)/stamp/synth.sha: $(KIT_DIR)/done $(ECO_SRC)/done $(ECO_PART)/synth/sources.f FORCE
	@flow/common/stamp.sh $@ build/stamp/kit.sha $(ECO_PART)/synth/sources.f $(ECO_PART_SOURCES) \
		tools/synth.tcl $(PART_SDC_ALL)

$(ECO_TOP)/stamp/synth.sha: $(KIT_DIR)/done $(ECO_SRC)/done $(ECO_TOP)/synth/sources.f $(ECO_PART_VIEWS)/hb_part_slow.lib FORCE
	@flow/common/stamp.sh $@ build/stamp/kit.sha $(ECO_TOP)/synth/sources.f $(ECO_TOP_SOURCES) \
		tools/synth.tcl $(TOP_SDC_ALL) $(ECO_PART_VIEWS)/hb_part_slow.lib

# The ECO starts only from the frozen layouts whose DEFs are those of
# release 1.1.1's release run (eco/frozen.sha256). The edit reads the
# database by content.
$(ECO)/frozen.checked: $(PART)/final.def $(TOP)/final.def eco/frozen.sha256
	sha256sum -c eco/frozen.sha256
	touch $@

$(ECO_PART)/stamp/netlist.sha: $(ECO_PART)/patch.tcl $(ECO)/frozen.checked FORCE
	@flow/common/stamp.sh $@ $(ECO_PART)/patch.tcl eco/netlist.tcl $(PART_RESULTS)/6_final.odb

# The block's database holds the partition's frozen abstract. The ECO's
# abstract may differ from it only in its antenna figures.
$(ECO_TOP)/abstract.checked: $(PART_VIEWS)/hb_part.lef $(ECO_PART_VIEWS)/hb_part.lef
	diff <(grep -v '^ *ANTENNA' $(PART_VIEWS)/hb_part.lef) <(grep -v '^ *ANTENNA' $(ECO_PART_VIEWS)/hb_part.lef)
	touch $@

$(ECO_TOP)/stamp/netlist.sha: $(ECO_TOP)/patch.tcl $(ECO)/frozen.checked $(ECO_TOP)/abstract.checked FORCE
	@flow/common/stamp.sh $@ $(ECO_TOP)/patch.tcl eco/netlist.tcl $(TOP_RESULTS)/6_final.odb

$(ECO)/%/stamp/place.sha: $(ECO)/%/netlist.done FORCE
	@flow/common/stamp.sh $@ $(ECO)/$*/stamp/netlist.sha eco/place.tcl \
		-s "threads $(ECO_THREADS) margins $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)"

# Each level keeps its own fill cells and post-fill hook
ECO_FILL_hb_part      := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
ECO_FILL_hb_top       := sg13g2_fill_1 sg13g2_fill_2
ECO_POST_FILL_hb_part := flow/common/post_fill.tcl
ECO_POST_FILL_hb_top  := flow/hb_top/post_fill.tcl

$(ECO)/%/stamp/route.sha: $(ECO)/%/place.done FORCE
	@flow/common/stamp.sh $@ $(ECO)/$*/stamp/place.sha eco/route.tcl flow/common/layers.tcl \
		flow/common/post_fill.tcl flow/hb_top/post_fill.tcl flow/hb_top/check_grid.tcl \
		-s "fill $(ECO_FILL_$*)"

$(ECO_PART)/stamp/final.sha: $(ECO_PART)/route.done FORCE
	@flow/common/stamp.sh $@ $(ECO_PART)/stamp/route.sha $(PART_CONFIG)

$(ECO_TOP)/stamp/final.sha: $(ECO_TOP)/route.done $(ECO_PART)/final.done FORCE
	@flow/common/stamp.sh $@ $(ECO_TOP)/stamp/route.sha $(TOP_CONFIG) $(ECO_PART_GDS)

$(ECO_PART)/stamp/views.sha: $(ECO_PART)/extraction.done FORCE
	@flow/common/stamp.sh $@ $(ECO_PART)/stamp/final.sha flow/common/views.tcl $(PART_SDC_ALL)

$(ECO_TOP)/stamp/views.sha: $(ECO_TOP)/extraction.done FORCE
	@flow/common/stamp.sh $@ $(ECO_TOP)/stamp/final.sha flow/common/views.tcl $(TOP_SDC_ALL)

# --------------------------------------------------------------------------
# Cones of the changed registers
# --------------------------------------------------------------------------

$(ECO_PART)/patch.tcl: $(ECO_PART)/synth/hb_part.v eco/hb_part.registers eco/cones.py $(ECO_PART_LEFS) $(PART)/final.done
	python3 eco/cones.py --netlist $< --registers eco/hb_part.registers --out $@ \
		--record $(ECO_PART)/synth/registers.tsv --frozen-record $(PART)/synth/registers.tsv \
		--liberty $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_PART_LEFS:%=--lef %) \
		> $(ECO_PART)/cones.log || (cat $(ECO_PART)/cones.log; exit 1)
	head -2 $(ECO_PART)/cones.log

$(ECO_TOP)/patch.tcl: $(ECO_TOP)/synth/hb_top.v eco/hb_top.registers eco/cones.py $(ECO_TOP_LEFS) $(TOP)/final.done
	python3 eco/cones.py --netlist $< --registers eco/hb_top.registers --out $@ \
		--record $(ECO_TOP)/synth/registers.tsv --frozen-record $(TOP)/synth/registers.tsv \
		--liberty $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_TOP_LEFS:%=--lef %) \
		> $(ECO_TOP)/cones.log || (cat $(ECO_TOP)/cones.log; exit 1)
	head -2 $(ECO_TOP)/cones.log

# --------------------------------------------------------------------------
# Tables of the frozen check
# --------------------------------------------------------------------------

# The ECO writes the cells it removed; the table that the sign-off
# configurations include is committed and must equal the one made here.
$(ECO)/%/frozen.toml: $(ECO)/%/route.done eco/frozen_table.py
	python3 eco/frozen_table.py --level $* --removed $(ECO)/$*/edit/removed.txt --out $@

eco-frozen-tables: $(ECO_PART)/frozen.toml $(ECO_TOP)/frozen.toml
	diff -u signoff/hb_part_eco.frozen.toml $(ECO_PART)/frozen.toml
	diff -u signoff/hb_top_eco.frozen.toml $(ECO_TOP)/frozen.toml

eco-frozen-update: $(ECO_PART)/frozen.toml $(ECO_TOP)/frozen.toml
	cp $(ECO_PART)/frozen.toml signoff/hb_part_eco.frozen.toml
	cp $(ECO_TOP)/frozen.toml signoff/hb_top_eco.frozen.toml

# --------------------------------------------------------------------------
# Sign-off of the ECO levels
# --------------------------------------------------------------------------

.PHONY: eco-signoff-part eco-signoff-top eco-handoff eco-own-checks

eco-signoff-part: eco-part eco-views-part eco-frozen-tables
	$(SIGNOFF) run signoff/hb_part_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES_part) --out build/signoff/hb_part_eco

eco-signoff-top: eco-signoff-part eco-top
	$(SIGNOFF) run signoff/hb_top_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES_top) --out build/signoff/hb_top_eco

# --------------------------------------------------------------------------
# Hand-off and own checks of the ECO levels
# --------------------------------------------------------------------------

# The hand-off and the own checks run by the frozen levels' rules, with
# their data pointed at the ECO's layouts, views and parasitics. The level
# folders themselves stay those of the frozen release, whose stages are
# then up to date, so that nothing of the frozen release is rebuilt.
# The floorplan check reads the ECO's final DEFs against the frozen
# floorplans.
ECO_READY = eco-views-part eco-views-top $(ECO_PART)/extraction.done $(ECO_TOP)/extraction.done

ECO_SIGNED = $(ECO_TOP)/final.def $(ECO_TOP_RESULTS)/6_final.gds $(ECO_PART_GDS) \
	$(ECO_PART_VIEW_FILES) $(TOP_SDC_MODES) $(PART_SDC_MODES)

ECO_CHECK_VARS = HANDOFF=$(ECO)/handoff HANDOFF_LAYOUTS= \
	HANDOFF_RESULTS_hb_part=$(ECO_PART_RESULTS) HANDOFF_RESULTS_hb_top=$(ECO_TOP_RESULTS) \
	HANDOFF_VIEWS_hb_part=$(ECO_PART_VIEWS) HANDOFF_VIEWS_hb_top=$(ECO_TOP)/views \
	HANDOFF_EXTRACTION_hb_part=$(ECO_PART)/extraction/parasitics \
	HANDOFF_EXTRACTION_hb_top=$(ECO_TOP)/extraction/parasitics \
	'HANDOFF_SIGNED=$(ECO_SIGNED)' VIEWS_SIGNOFF=build/signoff/hb_top_eco \
	TIMING_TOP_NETLIST=$(ECO_TOP)/final.v TIMING_PART_NETLIST=$(ECO_PART)/final.v \
	TIMING_PART_VIEWS=$(ECO_PART_VIEWS) TIMING_SIGNOFF_hb_top=$(ECO_TOP)/extraction \
	TIMING_SIGNOFF_hb_part=$(ECO_PART)/extraction TIMING_WORK=$(ECO)/checks/timing_inputs \
	CHECK_DEF_part=$(ECO_PART)/final.def CHECK_DEF_top=$(ECO_TOP)/final.def \
	CHECK_PART_LEF=$(ECO_PART_VIEWS)/hb_part.lef \
	FLOORPLAN_LOG_part=$(ECO_PART)/floorplan_check.log FLOORPLAN_LOG_top=$(ECO_TOP)/floorplan_check.log

# The scan and four-state scripts take their netlists and RTL from the
# environment.
ECO_CHECK_ENV = PART_NETLIST=$(ECO_PART)/final.v TOP_NETLIST=$(ECO_TOP)/final.v RTL_DIR=$(ECO_SRC)/rtl

eco-handoff: $(ECO_READY)
	$(ECO_CHECK_ENV) $(MAKE) --no-print-directory handoff $(ECO_CHECK_VARS)

eco-own-checks: $(ECO_READY) gds-part gds-top
	$(ECO_CHECK_ENV) $(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)

# The ECO levels' rows in runs/signoff.csv, renewed as for the frozen levels.
# The block's power counts each partition at the power of the partition
# ECO's sign-off report, which must be of the same layout.
.PHONY: eco-record

eco-record: eco-signoff-part eco-top
	$(SIGNOFF) run signoff/hb_part_eco.toml --only $(RECORD_CHECKS) --record -j $(SIGNOFF_CORES_part) \
		--out build/so/record_hb_part_eco
	$(SIGNOFF) run signoff/hb_top_eco.toml --only $(RECORD_CHECKS) --record -j $(SIGNOFF_CORES_top) \
		--out build/so/record_hb_top_eco

# --------------------------------------------------------------------------
# New runs on the frozen RTL
# --------------------------------------------------------------------------

# The patched bench against the frozen RTL: the saturate run must fail
# there and every other run pass, at both levels.
.PHONY: eco-new-runs-on-frozen

ECO_ON_FROZEN := $(ECO)/on_frozen

eco-new-runs-on-frozen: eco-src
	for level in hb_part hb_top; do \
		python3 eco/on_frozen.py --config signoff/$${level}_eco.toml --out $(ECO_ON_FROZEN)/$$level || exit 1; \
		$(SIGNOFF) run $(ECO_ON_FROZEN)/$$level/config.toml --only bench -j 4 --out $(ECO_ON_FROZEN)/$$level/run \
			> $(ECO_ON_FROZEN)/$$level/run.log 2>&1; \
		grep -E '^(PASS|FAIL|ERROR) +bench|^ +fail ' $(ECO_ON_FROZEN)/$$level/run.log; \
		test "$$(grep -c '^ *fail run/' $(ECO_ON_FROZEN)/$$level/run.log)" -eq 1 || exit 1; \
		grep -q '^ *fail run/test=saturate: BENCH FAIL' $(ECO_ON_FROZEN)/$$level/run.log || exit 1; \
	done

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

# Each ECO level's cells, the new ones in red
doc/hb_part_eco.png: $(ECO_PART)/final.def eco/picture.py
	python3 eco/picture.py --def $< $(ECO_PART_LEFS:%=--lef %) --added $(ECO_PART)/edit/added.txt --out $@

doc/hb_top_eco.png: $(ECO_TOP)/final.def eco/picture.py
	python3 eco/picture.py --def $< $(ECO_TOP_LEFS:%=--lef %) --added $(ECO_TOP)/edit/added.txt --out $@
