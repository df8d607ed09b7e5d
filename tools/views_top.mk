# ==========================================================================
# views_top.mk
# Layout-tool sessions that write the block's views
# ==========================================================================

TOP_slow_LIBS = $(TOP_SLOW_LIBS)
TOP_typ_LIBS  = $(TOP_TYP_LIBS)
TOP_fast_LIBS = $(TOP_FAST_LIBS)

# The views are redone when the final layout or the view script changes
$(TOP)/stamp/views.sha: $(TOP)/extraction.done FORCE
	@flow/common/stamp.sh $@ $(TOP)/stamp/final.sha flow/common/views.tcl $(TOP_SDC_ALL)

# LEF abstract of the block
$(TOP)/views/hb_top.lef: $(TOP)/stamp/views.sha
	mkdir -p $(TOP)/views
	STAGE_DB=$(TOP_RESULTS)/6_final.odb VIEW_OUT=$(TOP)/views VIEW_DESIGN=hb_top \
	$(LAYOUT_SCRIPT) flow/common/views.tcl > $(TOP)/views/lef.log 2>&1 || (tail -20 $(TOP)/views/lef.log; exit 1)

# One timing view per corner, each in a session of its own
$(TOP)/views/hb_top_%.lib: $(TOP)/stamp/views.sha
	mkdir -p $(TOP)/views
	STAGE_DB=$(TOP_RESULTS)/6_final.odb VIEW_CORNER=$* VIEW_LIBS="$(TOP_$*_LIBS)" VIEW_DESIGN=hb_top \
	VIEW_SPEF=$(TOP)/extraction/parasitics/$(SIGNOFF_CORNER_$*).spef \
	VIEW_SDC=constraints/hb_top_func.sdc VIEW_OUT=$(TOP)/views \
	$(LAYOUT_SCRIPT) flow/common/views.tcl > $(TOP)/views/$*.log 2>&1 || (tail -20 $(TOP)/views/$*.log; exit 1)
