# ==========================================================================
# flow.mk
# Tool settings and the rules that run the tools
# ==========================================================================

# --------------------------------------------------------------------------
# Tools
# --------------------------------------------------------------------------

SYNTH_TOOL   ?= gatesyn
LAYOUT_TOOL  ?= /usr/local/bin/laypnr
EQUIV_TOOL   ?= eqcheck
SIM_TOOL     ?= poppy
SYNTH_THREADS ?= 6

export KIT_DIR SYNTH_THREADS

# The stock flow runs on the layout tool, each stage from its do- target so
# that make's dates inside the flow never decide what runs.
PART_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART)/orfs \
	OPENROAD_EXE=$(LAYOUT_TOOL)

# A layout script in a session of its own: LAYOUT_SCRIPT script.tcl
LAYOUT_SCRIPT = $(LAYOUT_TOOL) -no_splash -exit

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

$(PART)/synth/hb_part.v: $(PART)/stamp/synth.sha
	rm -rf $(PART)/synth/stages
	mkdir -p $(PART)/synth
	$(SYNTH_TOOL) tools/synth.tcl hb_part $(PART)/synth/sources.f $(PART_SDC_LAYOUT) $(PART)/synth \
		> $(PART)/synth/synth.log 2>&1 || (tail -20 $(PART)/synth/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(PART)/synth/synth.log || true

# --------------------------------------------------------------------------
# Partition layout stages
# --------------------------------------------------------------------------

$(PART)/floorplan.done: $(PART)/stamp/floorplan.sha
	mkdir -p $(PART_RESULTS)
	cp $(PART)/synth/hb_part.v $(PART_RESULTS)/1_2_yosys.v
	cp $(PART_SDC_LAYOUT) $(PART_RESULTS)/1_2_yosys.sdc
	$(PART_FLOW) do-1_synth do-floorplan
	touch $@

$(PART)/place.done: $(PART)/stamp/place.sha
	$(PART_FLOW) do-place
	touch $@

$(PART)/cts.done: $(PART)/stamp/cts.sha
	$(PART_FLOW) do-cts
	touch $@

$(PART)/grt.done: $(PART)/stamp/grt.sha
	$(PART_FLOW) do-5_1_grt
	touch $@

$(PART)/route.done: $(PART)/stamp/route.sha
	$(PART_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(PART)/final.done: $(PART)/stamp/final.sha
	$(PART_FLOW) do-finish do-gds
	touch $@

# --------------------------------------------------------------------------
# Layout exports, checks and views
# --------------------------------------------------------------------------

# STAGE_DEF: a stage's database as DEF and netlist, for other tools
$(PART)/%.def: $(PART)/%.done
	STAGE_DB=$(PART_RESULTS)/$(PART_STAGE_$*).odb STAGE_OUT=$(PART)/$* \
	LIB_FILES="$(PART_TYP_LIBS)" $(LAYOUT_SCRIPT) flow/common/write_def.tcl > $(PART)/$*.def.log 2>&1 \
		|| (tail -20 $(PART)/$*.def.log; exit 1)

# Floorplan and constraint checks of a placed stage, in each mode
$(PART)/%.checked: $(PART)/%.done
	rm -f $(PART)/$*.check.log
	for sdc in $(PART_SDC_MODES); do \
		STAGE_DB=$(PART_RESULTS)/$(PART_STAGE_$*).odb CHECK_SDC=$$sdc SLOW_LIB_FILES="$(PART_SLOW_LIBS)" \
		$(LAYOUT_SCRIPT) flow/hb_part/check.tcl >> $(PART)/$*.check.log 2>&1; \
	done
	grep '^check.tcl:' $(PART)/$*.check.log
	test $$(grep -c '^check.tcl: pass' $(PART)/$*.check.log) -eq $(words $(PART_SDC_MODES))
	touch $@

# The views are redone when the final layout or the view script changes
$(PART)/stamp/views.sha: $(PART)/extraction.done FORCE
	@flow/common/stamp.sh $@ $(PART)/stamp/final.sha flow/common/views.tcl $(PART_SDC_ALL)

# LEF abstract with the TopMetal1 supply pins
$(PART)/views/hb_part.lef: $(PART)/stamp/views.sha
	mkdir -p $(PART)/views
	STAGE_DB=$(PART_RESULTS)/6_final.odb VIEW_OUT=$(PART)/views \
	$(LAYOUT_SCRIPT) flow/common/views.tcl > $(PART)/views/lef.log 2>&1 || (tail -20 $(PART)/views/lef.log; exit 1)

# One timing view per corner, each in a session of its own
$(PART)/views/hb_part_%.lib: $(PART)/stamp/views.sha
	mkdir -p $(PART)/views
	STAGE_DB=$(PART_RESULTS)/6_final.odb VIEW_CORNER=$* VIEW_LIBS="$(PART_$*_LIBS)" \
	VIEW_SPEF=$(PART)/extraction/parasitics/$(SIGNOFF_CORNER_$*).spef \
	VIEW_SDC=$(PART_SDC_FUNC) VIEW_OUT=$(PART)/views \
	$(LAYOUT_SCRIPT) flow/common/views.tcl > $(PART)/views/$*.log 2>&1 || (tail -20 $(PART)/views/$*.log; exit 1)

# --------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# --------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below.
$(PART)/equiv.done: $(PART)/place.def
	rm -rf $(PART)/equiv
	mkdir -p $(PART)/equiv/in
	$(SYNTH_TOOL) ref --top hb_part --lib $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(foreach lib,$(wildcard $(KIT_DIR)/lib/RM_IHPSG13_*_slow_1p08V_125C.lib),--lib $(lib)) \
		--remove-port scan_out --findings $(PART)/equiv/in/findings.txt \
		-o $(PART)/equiv/in/ref.v $$(cat $(PART)/synth/sources.f) > $(PART)/equiv/ref.log 2>&1 \
		|| (tail -20 $(PART)/equiv/ref.log; exit 1)
	cp $(PART)/place.equiv.v $(PART)/equiv/in/net.v
	cp -r $(PART)/synth/stages $(PART)/equiv/in/stages
	mkdir -p $(PART)/equiv/in/lib
	cp $(PART_SLOW_LIBS) $(PART)/equiv/in/lib/
	tools/equiv_job.sh hb_part $(addprefix in/lib/,$(notdir $(PART_SLOW_LIBS))) > $(PART)/equiv/job.yaml
	cd $$(realpath $(PART)/equiv) && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1 \
		|| (tail -30 check.log; exit 1)
	tail -5 $(PART)/equiv/check.log
	touch $@
