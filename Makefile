# ==========================================================================
# Makefile
# Kit set-up, synthesis, layout and hand-off views
# ==========================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT_DIR   := build/kit

# --------------------------------------------------------------------------
# Partition inputs
# --------------------------------------------------------------------------

PART         := build/hb_part
PART_CONFIG  := flow/hb_part/config.mk
PART_RESULTS := $(PART)/orfs/results/ihp-sg13g2/hb_part/base
PART_SOURCES ?= $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/common/*.sv))

PART_SDC_LAYOUT := constraints/hb_part_layout.sdc
PART_SDC_FUNC   := constraints/hb_part_func.sdc
PART_SDC_SHIFT  := constraints/hb_part_shift.sdc
PART_SDC_MODES  := $(PART_SDC_FUNC) $(PART_SDC_SHIFT)
PART_SDC_ALL    := $(wildcard constraints/hb_part_*.sdc)

PART_MEMORIES := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
PART_SLOW_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(PART_MEMORIES),$(KIT_DIR)/lib/$(m)_slow_1p08V_125C.lib)
PART_TYP_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(PART_MEMORIES),$(KIT_DIR)/lib/$(m)_typ_1p20V_25C.lib)
PART_FAST_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(PART_MEMORIES),$(KIT_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
PART_slow_LIBS := $(PART_SLOW_LIBS)
PART_typ_LIBS  := $(PART_TYP_LIBS)
PART_fast_LIBS := $(PART_FAST_LIBS)

# Sign-off's names of the corners, and of its parasitics at each
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ  := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# Database of each stage in the stock flow's results
PART_STAGE_floorplan := 2_floorplan
PART_STAGE_place     := 3_place
PART_STAGE_cts       := 4_cts
PART_STAGE_grt       := 5_1_grt
PART_STAGE_route     := 5_route
PART_STAGE_final     := 6_final

include tools/flow.mk
include flow/hb_top/targets.mk
include tools/sim.mk
include scripts/checks.mk
include scripts/timing.mk
include tools/timing.mk
include scripts/ci.mk
include scripts/size.mk
include scripts/power.mk
include scripts/release.mk
include scripts/handoff.mk
include scripts/spares.mk
include tools/views_top.mk

.PHONY: all kit synth-part floorplan-part place-part cts-part grt-part route-part gds-part \
	views-part ci-part picture-part clean-part FORCE

all: gds-part views-part

# --------------------------------------------------------------------------
# Technology set-up
# --------------------------------------------------------------------------

kit: $(KIT_DIR)/done

build/stamp/kit.sha: FORCE
	@flow/common/stamp.sh $@ flow/kit/setup.sh -s "$(PDK_ROOT)" -s "$(FLOW_HOME)"

$(KIT_DIR)/done: build/stamp/kit.sha
	flow/kit/setup.sh $(KIT_DIR)
	cp $< $@

# --------------------------------------------------------------------------
# Content stamps of the partition stages
# --------------------------------------------------------------------------

$(PART)/synth/sources.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(PART_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART)/stamp/synth.sha: $(KIT_DIR)/done $(PART)/synth/sources.f FORCE
	@flow/common/stamp.sh $@ build/stamp/kit.sha $(PART)/synth/sources.f $(PART_SOURCES) \
		tools/synth.tcl $(PART_SDC_ALL)

$(PART)/stamp/floorplan.sha: $(PART)/synth/hb_part.v FORCE
	@flow/common/stamp.sh $@ $(PART)/synth/hb_part.v $(PART_CONFIG) $(PART_SDC_ALL) \
		flow/common/tracks.tcl flow/common/layers.tcl flow/common/scan_swap.tcl \
		flow/hb_part/pins.tcl flow/hb_part/macros.tcl flow/hb_part/pdn.tcl

$(PART)/stamp/place.sha: $(PART)/floorplan.done FORCE
	@flow/common/stamp.sh $@ $(PART)/stamp/floorplan.sha flow/common/post_global_place.tcl flow/common/spares.tcl \
		flow/common/spare_cells.tcl \
		flow/common/scan_stitch.tcl

$(PART)/stamp/cts.sha: $(PART)/place.done FORCE
	@flow/common/stamp.sh $@ $(PART)/stamp/place.sha flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/ungated.tcl \
		flow/common/spares_hold.tcl

$(PART)/stamp/grt.sha: $(PART)/cts.done FORCE
	@flow/common/stamp.sh $@ $(PART)/stamp/cts.sha flow/common/pre_grt.tcl

$(PART)/stamp/route.sha: $(PART)/grt.done FORCE
	@flow/common/stamp.sh $@ $(PART)/stamp/grt.sha flow/common/post_fill.tcl

$(PART)/stamp/final.sha: $(PART)/route.done FORCE
	@flow/common/stamp.sh $@ $(PART)/stamp/route.sha

# --------------------------------------------------------------------------
# Parasitics of the final layout
# --------------------------------------------------------------------------

# The timing views and flat timing take the parasitics that sign-off
# extracts, one SPEF a corner, from a run of that check alone.
$(PART)/extraction.done: $(PART)/final.def
	$(SIGNOFF) run signoff/hb_part.toml --only parasitics -j 4 --out $(PART)/extraction \
		> $(PART)/extraction.log 2>&1 || (tail -5 $(PART)/extraction.log; exit 1)
	$(foreach corner,slow typ fast,test -s $(PART)/extraction/parasitics/$(SIGNOFF_CORNER_$(corner)).spef &&) true
	touch $@

# --------------------------------------------------------------------------
# Partition targets
# --------------------------------------------------------------------------

synth-part: $(PART)/synth/hb_part.v
floorplan-part: $(PART)/floorplan.def
place-part: $(PART)/place.def
cts-part: $(PART)/cts.def
grt-part: $(PART)/grt.done
route-part: $(PART)/route.def
gds-part: $(PART)/final.def
views-part: $(PART)/views/hb_part.lef $(PART)/views/hb_part_slow.lib $(PART)/views/hb_part_typ.lib $(PART)/views/hb_part_fast.lib

# Placed partition: floorplan and constraint checks, then equivalence of
# the placed netlist with the RTL
ci-part: $(PART)/place.checked $(PART)/equiv.done

# Picture of a stage: make picture-part STAGE=place
STAGE ?= place
picture-part: $(PART)/$(STAGE).def
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(PART)/$(STAGE).def STAGE_PNG=$(PART)/$(STAGE).png \
	LEF_FILES="$(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(PART_MEMORIES),$(KIT_DIR)/lef/$(m).lef)" \
	openroad -no_splash -exit flow/common/picture.tcl

clean-part:
	rm -rf $(PART)

FORCE:
