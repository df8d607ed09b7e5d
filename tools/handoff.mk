# ==========================================================================
# handoff.mk
# Layout-tool sessions of the hand-off and its checks
# ==========================================================================

HANDOFF_THREADS ?= 4
HANDOFF_SESSION  = $(LAYOUT_TOOL) -threads $(HANDOFF_THREADS) -no_splash -exit

# --------------------------------------------------------------------------
# Netlist and constraints
# --------------------------------------------------------------------------

# Final netlist of a level: stem hb_top/hb_top
$(HANDOFF)/%.v: $(HANDOFF_WORK)/sources.sha
	HANDOFF_DB=$(HANDOFF_WORK)/$(*F).odb HANDOFF_NETLIST=$@ \
	$(HANDOFF_SESSION) scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/$(*F)_netlist.log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/$(*F)_netlist.log; exit 1)

# SDC of a level and mode, written from the final database: stem
# hb_top/hb_top_func. The written table of slacks goes to the work folder.
$(HANDOFF)/%.sdc: $(HANDOFF_WORK)/sources.sha
	HANDOFF_ROLE=write HANDOFF_DESIGN=$(*D) HANDOFF_MODE=$(call handoff_last,$*) \
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DIR=$(HANDOFF)/$(*D) HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_DB=$(HANDOFF_WORK)/$(*D).odb HANDOFF_MODE_SDC=constraints/$(*F).sdc \
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_LIBS_$(*D)_$(corner))") \
	$(HANDOFF_SESSION) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(*F).write.log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/$(*F).write.log; exit 1)
	grep '^handoff_sdc.tcl: .* wrote' $(HANDOFF_WORK)/$(*F).write.log

# Read-back of that SDC in a fresh session, from the hand-off netlist and
# SPEFs: stem hb_top_func. A warning of the timer fails it too.
$(HANDOFF_WORK)/%.read.log:
	HANDOFF_ROLE=read HANDOFF_DESIGN=$(call handoff_level,$*) HANDOFF_MODE=$(call handoff_last,$*) \
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DIR=$(HANDOFF)/$(call handoff_level,$*) HANDOFF_WORK=$(HANDOFF_WORK) \
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_LIBS_$(call handoff_level,$*)_$(corner))") \
	$(HANDOFF_SESSION) scripts/handoff_sdc.tcl > $@.new 2>&1 || (tail -40 $@.new; exit 1)
	! grep '^\[\(ERROR\|WARNING\) STA-' $@.new
	grep '^handoff_sdc.tcl: .* PASS' $@.new
	mv $@.new $@

# --------------------------------------------------------------------------
# Read-back of the block's views: views_CORNER.log
# --------------------------------------------------------------------------

# Any error or warning of the LEF reader fails the corner; the reader
# reports an undefined layer as a warning only.
$(VIEWS_LOGS)/views_%.log: FORCE
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: hb_top, $* corner"
	@VIEWS_CORNER=$* VIEWS_BOUND=$(VIEWS_BOUND) VIEWS_WORK=$(VIEWS_LOGS) \
	VIEWS_TECH_LEF=$(KIT_DIR)/lef/sg13g2_tech.lef VIEWS_CELL_LEF=$(KIT_DIR)/lef/sg13g2_stdcell.lef \
	VIEWS_LEF=$(VIEWS_LEF) VIEWS_LIB=$(VIEWS_DIR)/hb_top_$*.lib VIEWS_CELL_LIB=$(firstword $(HANDOFF_LIBS_hb_top_$*)) \
	VIEWS_SDC=$(HANDOFF)/hb_top/hb_top_func.sdc VIEWS_SOURCES=$(HANDOFF_WORK)/sources.sha VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) \
	$(HANDOFF_SESSION) scripts/check_views.tcl > $@ 2>&1; echo "session exit $$?" >> $@
	@if grep -q '^\[\(ERROR\|WARNING\) ODB-' $@; then \
		echo "check_views.tcl: $* FAIL the LEF reader reported $$(grep -c '^\[\(ERROR\|WARNING\) ODB-' $@) problems, first: $$(grep -m1 '^\[\(ERROR\|WARNING\) ODB-' $@)" >> $@; fi

# Partition views against the extracted netlist: the netlist's figures,
# then the view's against them
$(VIEWS_LOGS)/part_views_%.log: FORCE
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: hb_part, $* corner"
	@export VIEWS_CORNER=$* VIEWS_DESIGN=hb_part VIEWS_BOUND=$(PART_VIEWS_BOUND) VIEWS_WORK=$(VIEWS_LOGS) \
	VIEWS_SDC=$(HANDOFF)/hb_part/hb_part_func.sdc VIEWS_NETLIST=$(HANDOFF)/hb_part/hb_part.v \
	VIEWS_SPEF=$(HANDOFF)/hb_part/hb_part_$*.spef VIEWS_LIB=$(PART_VIEWS_DIR)/hb_part_$*.lib \
	VIEWS_LIBS="$(HANDOFF_LIBS_hb_part_$*)"; \
	{ VIEWS_SIDE=netlist $(HANDOFF_SESSION) scripts/check_views_netlist.tcl && \
	VIEWS_SIDE=view $(HANDOFF_SESSION) scripts/check_views_netlist.tcl; } > $@ 2>&1; echo "session exit $$?" >> $@

# A partition fast view written with the slow corner's libraries and
# parasitics, for the self-test
$(VIEWS_SELFTEST)/slow_libs/hb_part_fast.lib: FORCE
	test -f $(HANDOFF_WORK)/hb_part.odb || { echo "check-views-selftest: no hand-off in $(HANDOFF)"; exit 1; }
	mkdir -p $(dir $@)
	STAGE_DB=$(HANDOFF_WORK)/hb_part.odb VIEW_CORNER=fast VIEW_LIBS="$(HANDOFF_LIBS_hb_part_slow)" \
	VIEW_SPEF=$(HANDOFF)/hb_part/hb_part_slow.spef VIEW_SDC=$(PART_SDC_FUNC) VIEW_OUT=$(dir $@) \
	$(HANDOFF_SESSION) flow/common/views.tcl > $(dir $@)view.log 2>&1 || (tail -20 $(dir $@)view.log; exit 1)

# A slow view written with the fast corner's libraries, for the self-test
$(VIEWS_SELFTEST)/fast_libs/hb_top_slow.lib: FORCE
	test -f $(HANDOFF_WORK)/hb_top.odb || { echo "check-views-selftest: no hand-off in $(HANDOFF)"; exit 1; }
	mkdir -p $(dir $@)
	STAGE_DB=$(HANDOFF_WORK)/hb_top.odb VIEW_CORNER=slow VIEW_LIBS="$(HANDOFF_LIBS_hb_top_fast)" VIEW_DESIGN=hb_top \
	VIEW_SPEF=$(HANDOFF)/hb_top/hb_top_slow.spef VIEW_SDC=$(TOP_SDC_FUNC) VIEW_OUT=$(dir $@) \
	$(HANDOFF_SESSION) flow/common/views.tcl > $(dir $@)view.log 2>&1 || (tail -20 $(dir $@)view.log; exit 1)
