# ==========================================================================
# eco.mk
# Rules that run the tools on the ECO levels
# ==========================================================================

# The finishing steps of the stock flow, on the layout tool, in the flow
# variant eco of each level's own work folder
ECO_PART_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(ECO_PART)/orfs FLOW_VARIANT=eco \
	OPENROAD_EXE=$(LAYOUT_TOOL)
ECO_TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_TOP)/orfs FLOW_VARIANT=eco \
	OPENROAD_EXE=$(LAYOUT_TOOL) PART_VIEWS=$(ECO_PART_VIEWS) PART_GDS=$(ECO_PART_GDS) NUM_CORES=$(TOP_CORES)

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------

$(ECO_PART)/synth/hb_part.v: $(ECO_PART)/stamp/synth.sha
	rm -rf $(ECO_PART)/synth/stages
	$(SYNTH_TOOL) tools/synth.tcl hb_part $(ECO_PART)/synth/sources.f $(PART_SDC_LAYOUT) $(ECO_PART)/synth \
		> $(ECO_PART)/synth/synth.log 2>&1 || (tail -20 $(ECO_PART)/synth/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(ECO_PART)/synth/synth.log || true

$(ECO_TOP)/synth/hb_top.v: $(ECO_TOP)/stamp/synth.sha
	rm -rf $(ECO_TOP)/synth/stages
	$(SYNTH_TOOL) tools/synth.tcl hb_top $(ECO_TOP)/synth/sources.f $(TOP_SDC_FUNC) $(ECO_TOP)/synth hb_part \
		> $(ECO_TOP)/synth/synth.log 2>&1 || (tail -20 $(ECO_TOP)/synth/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(ECO_TOP)/synth/synth.log || true

# --------------------------------------------------------------------------
# Netlist edit and routing on the frozen database
# --------------------------------------------------------------------------

$(ECO_PART)/netlist.done: $(ECO_PART)/stamp/netlist.sha
	rm -rf $(ECO_PART)/edit
	ECO_START=$(PART_RESULTS)/6_final.odb ECO_PATCH=$(ECO_PART)/patch.tcl ECO_OUT=$(ECO_PART)/edit \
	$(LAYOUT_SCRIPT) eco/netlist.tcl > $(ECO_PART)/netlist.log 2>&1 || (tail -20 $(ECO_PART)/netlist.log; exit 1)
	grep '^netlist.tcl:' $(ECO_PART)/netlist.log
	touch $@

$(ECO_TOP)/netlist.done: $(ECO_TOP)/stamp/netlist.sha
	rm -rf $(ECO_TOP)/edit
	ECO_START=$(TOP_RESULTS)/6_final.odb ECO_PATCH=$(ECO_TOP)/patch.tcl ECO_OUT=$(ECO_TOP)/edit \
	$(LAYOUT_SCRIPT) eco/netlist.tcl > $(ECO_TOP)/netlist.log 2>&1 || (tail -20 $(ECO_TOP)/netlist.log; exit 1)
	grep '^netlist.tcl:' $(ECO_TOP)/netlist.log
	touch $@

$(ECO_PART)/place.done: $(ECO_PART)/stamp/place.sha
	ECO_OUT=$(ECO_PART)/edit ECO_SLOW_LIBS="$(PART_SLOW_LIBS)" ECO_FAST_LIBS="$(PART_FAST_LIBS)" \
	ECO_SDC=$(PART_RESULTS)/5_route.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ECO_THREADS=$(ECO_THREADS) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	$(LAYOUT_SCRIPT) eco/place.tcl > $(ECO_PART)/place.log 2>&1 || (tail -20 $(ECO_PART)/place.log; exit 1)
	grep -E '^place.tcl:|^worst slack' $(ECO_PART)/place.log
	touch $@

$(ECO_TOP)/place.done: $(ECO_TOP)/stamp/place.sha $(ECO_PART_VIEW_FILES)
	ECO_OUT=$(ECO_TOP)/edit ECO_SLOW_LIBS="$(ECO_TOP_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_TOP_FAST_LIBS)" \
	ECO_SDC=$(TOP_RESULTS)/5_route.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ECO_THREADS=$(ECO_THREADS) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	$(LAYOUT_SCRIPT) eco/place.tcl > $(ECO_TOP)/place.log 2>&1 || (tail -20 $(ECO_TOP)/place.log; exit 1)
	grep -E '^place.tcl:|^worst slack' $(ECO_TOP)/place.log
	touch $@

$(ECO_PART)/route.done: $(ECO_PART)/stamp/route.sha
	rm -rf $(ECO_PART_RESULTS)
	mkdir -p $(ECO_PART_RESULTS)
	cp $(PART_RESULTS)/5_route.sdc $(ECO_PART_RESULTS)/5_route.sdc
	ECO_OUT=$(ECO_PART)/edit ECO_LIBS="$(PART_SLOW_LIBS)" ECO_SDC=$(PART_RESULTS)/5_route.sdc \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 RESULTS_DIR=$(ECO_PART_RESULTS) ECO_THREADS=$(ECO_THREADS) \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="$(ECO_FILL_hb_part)" \
	ECO_POST_FILL=$(ECO_POST_FILL_hb_part) REPORTS_DIR=$(ECO_PART)/edit \
	$(LAYOUT_SCRIPT) eco/route.tcl > $(ECO_PART)/route.log 2>&1 || (tail -20 $(ECO_PART)/route.log; exit 1)
	grep -E '^(route.tcl|post_fill.tcl|check_grid.tcl):|DRT-0199|ANT-000' $(ECO_PART)/route.log | tail -6
	touch $@

$(ECO_TOP)/route.done: $(ECO_TOP)/stamp/route.sha
	rm -rf $(ECO_TOP_RESULTS)
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	ECO_OUT=$(ECO_TOP)/edit ECO_LIBS="$(ECO_TOP_SLOW_LIBS)" ECO_SDC=$(TOP_RESULTS)/5_route.sdc \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 RESULTS_DIR=$(ECO_TOP_RESULTS) ECO_THREADS=$(ECO_THREADS) \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="$(ECO_FILL_hb_top)" \
	ECO_POST_FILL=$(ECO_POST_FILL_hb_top) REPORTS_DIR=$(ECO_TOP)/edit \
	$(LAYOUT_SCRIPT) eco/route.tcl > $(ECO_TOP)/route.log 2>&1 || (tail -20 $(ECO_TOP)/route.log; exit 1)
	grep -E '^(route.tcl|post_fill.tcl|check_grid.tcl):|DRT-0199|ANT-000' $(ECO_TOP)/route.log | tail -7
	touch $@

# --------------------------------------------------------------------------
# Finishing, exports and views
# --------------------------------------------------------------------------

$(ECO_PART)/final.done: $(ECO_PART)/stamp/final.sha
	$(ECO_PART_FLOW) do-finish do-gds
	touch $@

$(ECO_TOP)/final.done: $(ECO_TOP)/stamp/final.sha
	$(ECO_TOP_FLOW) do-finish do-gds
	touch $@

$(ECO_PART)/final.def: $(ECO_PART)/final.done
	STAGE_DB=$(ECO_PART_RESULTS)/6_final.odb STAGE_OUT=$(ECO_PART)/final \
	LIB_FILES="$(PART_TYP_LIBS)" $(LAYOUT_SCRIPT) flow/common/write_def.tcl > $(ECO_PART)/final.def.log 2>&1 \
		|| (tail -20 $(ECO_PART)/final.def.log; exit 1)

$(ECO_TOP)/final.def: $(ECO_TOP)/final.done
	STAGE_DB=$(ECO_TOP_RESULTS)/6_final.odb STAGE_OUT=$(ECO_TOP)/final \
	LIB_FILES="$(ECO_TOP_TYP_LIBS)" $(LAYOUT_SCRIPT) flow/common/write_def.tcl > $(ECO_TOP)/final.def.log 2>&1 \
		|| (tail -20 $(ECO_TOP)/final.def.log; exit 1)

$(ECO_PART)/extraction.done: $(ECO_PART)/final.def
	$(SIGNOFF) run signoff/hb_part_eco.toml --only parasitics -j 4 --out $(ECO_PART)/extraction \
		> $(ECO_PART)/extraction.log 2>&1 || (tail -5 $(ECO_PART)/extraction.log; exit 1)
	$(foreach corner,slow typ fast,test -s $(ECO_PART)/extraction/parasitics/$(SIGNOFF_CORNER_$(corner)).spef &&) true
	touch $@

$(ECO_TOP)/extraction.done: $(ECO_TOP)/final.def
	$(SIGNOFF) run signoff/hb_top_eco.toml --only parasitics -j 4 --out $(ECO_TOP)/extraction \
		> $(ECO_TOP)/extraction.log 2>&1 || (tail -5 $(ECO_TOP)/extraction.log; exit 1)
	$(foreach corner,slow typ fast,test -s $(ECO_TOP)/extraction/parasitics/$(SIGNOFF_CORNER_$(corner)).spef &&) true
	touch $@

$(ECO_PART_VIEWS)/hb_part.lef: $(ECO_PART)/stamp/views.sha
	mkdir -p $(ECO_PART_VIEWS)
	STAGE_DB=$(ECO_PART_RESULTS)/6_final.odb VIEW_OUT=$(ECO_PART_VIEWS) \
	$(LAYOUT_SCRIPT) flow/common/views.tcl > $(ECO_PART_VIEWS)/lef.log 2>&1 || (tail -20 $(ECO_PART_VIEWS)/lef.log; exit 1)

$(ECO_PART_VIEWS)/hb_part_%.lib: $(ECO_PART)/stamp/views.sha
	mkdir -p $(ECO_PART_VIEWS)
	STAGE_DB=$(ECO_PART_RESULTS)/6_final.odb VIEW_CORNER=$* VIEW_LIBS="$(PART_$*_LIBS)" \
	VIEW_SPEF=$(ECO_PART)/extraction/parasitics/$(SIGNOFF_CORNER_$*).spef \
	VIEW_SDC=$(PART_SDC_FUNC) VIEW_OUT=$(ECO_PART_VIEWS) \
	$(LAYOUT_SCRIPT) flow/common/views.tcl > $(ECO_PART_VIEWS)/$*.log 2>&1 || (tail -20 $(ECO_PART_VIEWS)/$*.log; exit 1)

$(ECO_TOP)/views/hb_top.lef: $(ECO_TOP)/stamp/views.sha
	mkdir -p $(ECO_TOP)/views
	STAGE_DB=$(ECO_TOP_RESULTS)/6_final.odb VIEW_OUT=$(ECO_TOP)/views VIEW_DESIGN=hb_top \
	$(LAYOUT_SCRIPT) flow/common/views.tcl > $(ECO_TOP)/views/lef.log 2>&1 || (tail -20 $(ECO_TOP)/views/lef.log; exit 1)

$(ECO_TOP)/views/hb_top_%.lib: $(ECO_TOP)/stamp/views.sha
	mkdir -p $(ECO_TOP)/views
	STAGE_DB=$(ECO_TOP_RESULTS)/6_final.odb VIEW_CORNER=$* VIEW_LIBS="$(ECO_TOP_$*_LIBS)" VIEW_DESIGN=hb_top \
	VIEW_SPEF=$(ECO_TOP)/extraction/parasitics/$(SIGNOFF_CORNER_$*).spef \
	VIEW_SDC=$(TOP_SDC_FUNC) VIEW_OUT=$(ECO_TOP)/views \
	$(LAYOUT_SCRIPT) flow/common/views.tcl > $(ECO_TOP)/views/$*.log 2>&1 || (tail -20 $(ECO_TOP)/views/$*.log; exit 1)
