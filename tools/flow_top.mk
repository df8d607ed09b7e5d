# ==========================================================================
# flow_top.mk
# Rules that run the tools on the top level
# ==========================================================================

# The stock flow runs on the layout tool, as for the partition, each stage
# from its do- target.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP)/orfs \
	OPENROAD_EXE=$(LAYOUT_TOOL) PART_VIEWS=$(PART_VIEWS) PART_GDS=$(PART_GDS) NUM_CORES=$(TOP_CORES)

# --------------------------------------------------------------------------
# Synthesis, with hb_part as a black box
# --------------------------------------------------------------------------

$(TOP)/synth/hb_top.v: $(TOP)/stamp/synth.sha
	rm -rf $(TOP)/synth/stages
	mkdir -p $(TOP)/synth
	$(SYNTH_TOOL) tools/synth.tcl hb_top $(TOP)/synth/sources.f $(TOP_SDC_FUNC) $(TOP)/synth hb_part \
		> $(TOP)/synth/synth.log 2>&1 || (tail -20 $(TOP)/synth/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(TOP)/synth/synth.log || true

# --------------------------------------------------------------------------
# Top layout stages
# --------------------------------------------------------------------------

$(TOP)/floorplan.done: $(TOP)/stamp/floorplan.sha
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/hb_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC_LAYOUT) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	touch $@

$(TOP)/place.done: $(TOP)/stamp/place.sha
	$(TOP_FLOW) do-place
	touch $@

$(TOP)/cts.done: $(TOP)/stamp/cts.sha
	$(TOP_FLOW) do-cts
	touch $@

$(TOP)/grt.done: $(TOP)/stamp/grt.sha
	$(TOP_FLOW) do-5_1_grt
	touch $@

$(TOP)/route.done: $(TOP)/stamp/route.sha
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TOP)/final.done: $(TOP)/stamp/final.sha
	$(TOP_FLOW) do-finish do-gds
	touch $@

# --------------------------------------------------------------------------
# Exports and reports
# --------------------------------------------------------------------------

$(TOP)/%.def: $(TOP)/%.done
	STAGE_DB=$(TOP_RESULTS)/$(TOP_STAGE_$*).odb STAGE_OUT=$(TOP)/$* \
	LIB_FILES="$(TOP_TYP_LIBS)" $(LAYOUT_SCRIPT) flow/common/write_def.tcl > $(TOP)/$*.def.log 2>&1 \
		|| (tail -20 $(TOP)/$*.def.log; exit 1)

$(TOP)/%.report: $(TOP)/%.done
	STAGE_DB=$(TOP_RESULTS)/$(TOP_STAGE_$*).odb STAGE_SDC=$(TOP_SDC_FUNC) \
	SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" \
	CLOCK_BUILT=$(if $(filter floorplan place,$*),0,1) \
	$(LAYOUT_SCRIPT) flow/hb_top/report.tcl > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	mv $@.new $@
	grep '^report.tcl:' $@
