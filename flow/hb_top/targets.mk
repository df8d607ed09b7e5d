# ==========================================================================
# targets.mk
# Stamps and targets of the top level
# ==========================================================================

TOP         := build/hb_top
TOP_CONFIG  := flow/hb_top/config.mk
TOP_RESULTS := $(TOP)/orfs/results/ihp-sg13g2/hb_top/base
TOP_SOURCES ?= $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv)) rtl/part/hb_part.sv

TOP_SDC_LAYOUT := constraints/hb_top_layout.sdc
TOP_SDC_FUNC   := constraints/hb_top_func.sdc
TOP_SDC_SHIFT  := constraints/hb_top_shift.sdc
TOP_SDC_MODES  := $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
TOP_SDC_ALL     = $(wildcard constraints/hb_top_*.sdc)

# The partition's hand-off views. Another abstract can stand in for them by
# PART_VIEWS=DIR on the command line.
PART_VIEWS ?= build/hb_part/views
PART_GDS   ?= build/hb_part/orfs/results/ihp-sg13g2/hb_part/base/6_final.gds
PART_VIEW_FILES = $(PART_VIEWS)/hb_part.lef \
	$(PART_VIEWS)/hb_part_slow.lib $(PART_VIEWS)/hb_part_typ.lib $(PART_VIEWS)/hb_part_fast.lib

TOP_MEMORY    := RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_SLOW_LIBS  = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_DIR)/lib/$(TOP_MEMORY)_slow_1p08V_125C.lib $(PART_VIEWS)/hb_part_slow.lib
TOP_TYP_LIBS   = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT_DIR)/lib/$(TOP_MEMORY)_typ_1p20V_25C.lib $(PART_VIEWS)/hb_part_typ.lib
TOP_FAST_LIBS  = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT_DIR)/lib/$(TOP_MEMORY)_fast_1p32V_m55C.lib $(PART_VIEWS)/hb_part_fast.lib
TOP_LEFS       = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	$(KIT_DIR)/lef/$(TOP_MEMORY).lef $(PART_VIEWS)/hb_part.lef

# Database of each stage in the stock flow's results
TOP_STAGE_floorplan := 2_floorplan
TOP_STAGE_place     := 3_place
TOP_STAGE_cts       := 4_cts
TOP_STAGE_grt       := 5_1_grt
TOP_STAGE_route     := 5_route
TOP_STAGE_final     := 6_final

TOP_CORES ?= 4

include tools/flow_top.mk

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top gds-top \
	report-top picture-top clean-top

# --------------------------------------------------------------------------
# Content stamps of the top stages
# --------------------------------------------------------------------------

$(TOP)/synth/sources.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(TOP_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis reads the partition's slow view from the build folder once it
# exists, so its presence and content count.
$(TOP)/stamp/synth.sha: $(KIT_DIR)/done $(TOP)/synth/sources.f FORCE
	@flow/common/stamp.sh $@ build/stamp/kit.sha $(TOP)/synth/sources.f $(TOP_SOURCES) \
		tools/synth.tcl $(TOP_SDC_ALL) $(wildcard build/hb_part/views/hb_part_slow.lib)

$(TOP)/stamp/floorplan.sha: $(TOP)/synth/hb_top.v FORCE
	@flow/common/stamp.sh $@ $(TOP)/synth/hb_top.v $(TOP_CONFIG) $(TOP_SDC_ALL) $(PART_VIEW_FILES) \
		flow/hb_top/tracks.tcl flow/hb_top/route.tcl flow/hb_top/floorplan.tcl flow/hb_top/pins.tcl \
		flow/common/scan_swap.tcl flow/hb_top/post_floorplan.tcl flow/hb_top/pdn.tcl flow/hb_top/pdn_partitions.tcl

$(TOP)/stamp/place.sha: $(TOP)/floorplan.done FORCE
	@flow/common/stamp.sh $@ $(TOP)/stamp/floorplan.sha flow/common/post_global_place.tcl flow/common/spares.tcl \
		flow/common/spare_cells.tcl \
		flow/common/scan_stitch.tcl \
		flow/hb_top/check_grid.tcl

$(TOP)/stamp/cts.sha: $(TOP)/place.done FORCE
	@flow/common/stamp.sh $@ $(TOP)/stamp/place.sha flow/common/pre_cts.tcl flow/hb_top/cts.tcl flow/common/ungated.tcl \
		flow/common/spares_hold.tcl

$(TOP)/stamp/grt.sha: $(TOP)/cts.done FORCE
	@flow/common/stamp.sh $@ $(TOP)/stamp/cts.sha flow/hb_top/post_grt.tcl

$(TOP)/stamp/route.sha: $(TOP)/grt.done FORCE
	@flow/common/stamp.sh $@ $(TOP)/stamp/grt.sha flow/hb_top/check_grid.tcl flow/hb_top/post_fill.tcl flow/common/post_fill.tcl

$(TOP)/stamp/final.sha: $(TOP)/route.done FORCE
	@flow/common/stamp.sh $@ $(TOP)/stamp/route.sha $(PART_GDS)

# --------------------------------------------------------------------------
# Parasitics of the final layout, as sign-off extracts them
# --------------------------------------------------------------------------

$(TOP)/extraction.done: $(TOP)/final.def
	$(SIGNOFF) run signoff/hb_top.toml --only parasitics -j 4 --out $(TOP)/extraction \
		> $(TOP)/extraction.log 2>&1 || (tail -5 $(TOP)/extraction.log; exit 1)
	$(foreach corner,slow typ fast,test -s $(TOP)/extraction/parasitics/$(SIGNOFF_CORNER_$(corner)).spef &&) true
	touch $@

# --------------------------------------------------------------------------
# Top targets
# --------------------------------------------------------------------------

synth-top: $(TOP)/synth/hb_top.v
floorplan-top: $(TOP)/floorplan.def
place-top: $(TOP)/place.def
cts-top: $(TOP)/cts.def
grt-top: $(TOP)/grt.def
route-top: $(TOP)/route.def
gds-top: $(TOP)/final.def

# Slack and skew of a stage: make report-top STAGE=cts
STAGE ?= place
report-top: $(TOP)/$(STAGE).report

# Picture of a stage: make picture-top STAGE=place
picture-top: $(TOP)/$(STAGE).def
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(TOP)/$(STAGE).def STAGE_PNG=$(TOP)/$(STAGE).png \
	LEF_FILES="$(TOP_LEFS)" openroad -no_splash -exit flow/common/picture.tcl

clean-top:
	rm -rf $(TOP)

# The README's picture of the routed block
doc/hb_top_layout.png: $(TOP)/final.def
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$< STAGE_PNG=$@ PICTURE_RESOLUTION=5.0 \
	LEF_FILES="$(TOP_LEFS)" openroad -no_splash -exit flow/common/picture.tcl
