# ==========================================================================
# handoff.mk
# Hand-off views of both levels and their read-back checks
# ==========================================================================

HANDOFF      := build/handoff
HANDOFF_WORK := $(HANDOFF)/work

HANDOFF_LEVELS  := hb_part hb_top
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typ fast

# HANDOFF_LAYOUTS= takes the layouts and views as they stand
HANDOFF_LAYOUTS ?= gds-part views-part gds-top views-top

handoff_level = $(firstword $(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1)))
handoff_last  = $(lastword $(subst _, ,$(notdir $(1))))

.PHONY: handoff check-views check-views-selftest

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

HANDOFF_RESULTS_hb_part := $(PART_RESULTS)
HANDOFF_RESULTS_hb_top  := $(TOP_RESULTS)
HANDOFF_VIEWS_hb_part   := $(PART)/views
HANDOFF_VIEWS_hb_top    := $(TOP)/views

HANDOFF_EXTRACTION_hb_part := $(PART)/extraction/parasitics
HANDOFF_EXTRACTION_hb_top  := $(TOP)/extraction/parasitics
handoff_extracted = $(HANDOFF_EXTRACTION_$(1))/$(SIGNOFF_CORNER_$(2)).spef

HANDOFF_SOURCES = $(foreach level,$(HANDOFF_LEVELS), \
	$(addprefix $(HANDOFF_RESULTS_$(level))/6_final.,odb gds) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_extracted,$(level),$(corner))) \
	$(HANDOFF_VIEWS_$(level))/$(level).lef \
	$(HANDOFF_CORNERS:%=$(HANDOFF_VIEWS_$(level))/$(level)_%.lib))

# Files whose hashes the block's sign-off report also holds, so that a
# check can tell whether sign-off timed the layout handed off
HANDOFF_SIGNED = $(TOP)/final.def $(TOP_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.gds \
	$(HANDOFF_VIEWS_hb_part)/hb_part.lef $(HANDOFF_CORNERS:%=$(HANDOFF_VIEWS_hb_part)/hb_part_%.lib) \
	$(TOP_SDC_MODES) $(PART_SDC_MODES)

# Corner SPEFs are sign-off's extraction of each level (slow with max RC,
# fast with min RC, typ nominal), the files that its timing reads. Max and
# min RC are the nominal capacitance scaled by C_UNIT.
HANDOFF_RC_slow = $(TIMING_RC_slow)
HANDOFF_RC_typ  = 1
HANDOFF_RC_fast = $(TIMING_RC_fast)

# Libraries of the sessions; the block takes the partition's hand-off views
HANDOFF_LIBS_hb_part_slow = $(PART_SLOW_LIBS)
HANDOFF_LIBS_hb_part_typ  = $(PART_TYP_LIBS)
HANDOFF_LIBS_hb_part_fast = $(PART_FAST_LIBS)
HANDOFF_LIBS_hb_top_slow  = $(filter-out $(PART_VIEWS)/%,$(TOP_SLOW_LIBS)) $(HANDOFF)/hb_part/hb_part_slow.lib
HANDOFF_LIBS_hb_top_typ   = $(filter-out $(PART_VIEWS)/%,$(TOP_TYP_LIBS)) $(HANDOFF)/hb_part/hb_part_typ.lib
HANDOFF_LIBS_hb_top_fast  = $(filter-out $(PART_VIEWS)/%,$(TOP_FAST_LIBS)) $(HANDOFF)/hb_part/hb_part_fast.lib

# --------------------------------------------------------------------------
# Products
# --------------------------------------------------------------------------

HANDOFF_COPIES = $(foreach level,$(HANDOFF_LEVELS), \
	$(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).lef \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/$(level)/$(level)_%.lib) \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/$(level)/$(level)_%.spef))
HANDOFF_MADE = $(foreach level,$(HANDOFF_LEVELS), \
	$(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level)_spares.csv \
	$(HANDOFF_MODES:%=$(HANDOFF)/$(level)/$(level)_%.sdc))
HANDOFF_READBACKS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_MODES:%=$(HANDOFF_WORK)/$(level)_%.read.log))

handoff: $(HANDOFF)/SHA256SUMS

$(HANDOFF)/SHA256SUMS: $(HANDOFF_COPIES) $(HANDOFF_MADE) $(HANDOFF_READBACKS)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_COPIES) $(HANDOFF_MADE)) > SHA256SUMS.new
	mv $(HANDOFF)/SHA256SUMS.new $@
	@grep -h '^handoff_sdc.tcl: .* PASS' $(HANDOFF_READBACKS)
	@echo "handoff: $$(wc -l < $@) files in $(HANDOFF)"

# --------------------------------------------------------------------------
# Copies of the layouts, taken at one moment
# --------------------------------------------------------------------------

# The layouts are rebuilt while others work, so every file of the
# hand-off comes from copies taken together. A source that changes during
# the copy stops the hand-off.
$(HANDOFF_WORK)/sources.sha: $(HANDOFF_LAYOUTS) FORCE
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK) $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	before=$$(stat -c '%n %Y %s' $(HANDOFF_SOURCES) $(HANDOFF_SIGNED)) || exit 1; \
	$(foreach level,$(HANDOFF_LEVELS), \
		cp $(HANDOFF_RESULTS_$(level))/6_final.odb $(HANDOFF_WORK)/$(level).odb && \
		$(foreach corner,$(HANDOFF_CORNERS), \
			cp $(call handoff_extracted,$(level),$(corner)) $(HANDOFF)/$(level)/$(level)_$(corner).spef && \
			grep -q '^\*C_UNIT $(HANDOFF_RC_$(corner)) PF$$' $(HANDOFF)/$(level)/$(level)_$(corner).spef &&) \
		cp $(HANDOFF_RESULTS_$(level))/6_final.gds $(HANDOFF)/$(level)/$(level).gds && \
		cp $(HANDOFF_VIEWS_$(level))/$(level).lef $(HANDOFF_CORNERS:%=$(HANDOFF_VIEWS_$(level))/$(level)_%.lib) \
			$(HANDOFF)/$(level)/ &&) \
	sha256sum $(HANDOFF_SIGNED) > $@.new || exit 1; \
	after=$$(stat -c '%n %Y %s' $(HANDOFF_SOURCES) $(HANDOFF_SIGNED)); \
	if [ "$$before" != "$$after" ]; then echo "handoff: a layout changed while it was copied, run again"; exit 1; fi
	mv $@.new $@

$(HANDOFF_COPIES): $(HANDOFF_WORK)/sources.sha ;

# Each SDC session reads the level's three corners, and the block's the
# partition's views as handed off
HANDOFF_SPEFS_hb_part = $(HANDOFF_CORNERS:%=$(HANDOFF)/hb_part/hb_part_%.spef)
HANDOFF_SPEFS_hb_top  = $(HANDOFF_CORNERS:%=$(HANDOFF)/hb_top/hb_top_%.spef)

$(HANDOFF_MODES:%=$(HANDOFF)/hb_part/hb_part_%.sdc): $(HANDOFF_SPEFS_hb_part)
$(HANDOFF_MODES:%=$(HANDOFF)/hb_top/hb_top_%.sdc): $(HANDOFF_SPEFS_hb_top) $(HANDOFF_COPIES)

$(HANDOFF_WORK)/hb_part_func.read.log:  $(HANDOFF)/hb_part/hb_part_func.sdc $(HANDOFF)/hb_part/hb_part.v
$(HANDOFF_WORK)/hb_part_shift.read.log: $(HANDOFF)/hb_part/hb_part_shift.sdc $(HANDOFF)/hb_part/hb_part.v
$(HANDOFF_WORK)/hb_top_func.read.log:   $(HANDOFF)/hb_top/hb_top_func.sdc $(HANDOFF)/hb_top/hb_top.v
$(HANDOFF_WORK)/hb_top_shift.read.log:  $(HANDOFF)/hb_top/hb_top_shift.sdc $(HANDOFF)/hb_top/hb_top.v

# --------------------------------------------------------------------------
# Read-back of the block's abstract and timing views
# --------------------------------------------------------------------------

# The views as handed off against the block's sign-off report, which must
# be of the same layout. VIEWS_SIGNOFF names another report folder.
VIEWS_SIGNOFF ?= build/signoff/hb_top
VIEWS_DIR     ?= $(HANDOFF)/hb_top
VIEWS_LEF     ?= $(VIEWS_DIR)/hb_top.lef
VIEWS_LOGS    ?= $(HANDOFF_WORK)/views
VIEWS_CORNERS ?= $(HANDOFF_CORNERS)
VIEWS_BOUND   ?= 10

# The partition's views against its extracted netlist. The largest
# difference, 11.5 ps of setup at scan_in[0] at the slow corner, comes from
# interpolating the view's setup table between its input transitions; at
# the table's first transition it is 0.0 ps. A view of the wrong corner
# lies hundreds of ps away.
PART_VIEWS_DIR   ?= $(HANDOFF)/hb_part
PART_VIEWS_BOUND ?= 15

VIEWS_CHECKED = $(VIEWS_CORNERS:%=$(VIEWS_LOGS)/views_%.log) $(VIEWS_CORNERS:%=$(VIEWS_LOGS)/part_views_%.log)

check-views: $(VIEWS_CHECKED)
	@grep -h '^check_views\(_netlist\)\?.tcl: [a-z_ ]* \(PASS\|FAIL\)' $^ | tee $(VIEWS_LOGS)/views.txt
	@! grep -q '^session exit [1-9]' $^
	@! grep -q ' FAIL ' $(VIEWS_LOGS)/views.txt
	@test $$(grep -c ' PASS ' $(VIEWS_LOGS)/views.txt) -eq $(words $(VIEWS_CHECKED))

# The check must fail on a slow view written with the fast corner's
# libraries, on an abstract that names a layer the technology lacks, and
# on a partition fast view written with the slow corner's libraries.
VIEWS_SELFTEST := build/checks/views_selftest

check-views-selftest: $(VIEWS_SELFTEST)/fast_libs/hb_top_slow.lib $(VIEWS_SELFTEST)/slow_libs/hb_part_fast.lib
	@mkdir -p $(VIEWS_SELFTEST)/bad_lef
	@sed '0,/^\( *\)LAYER Metal3 ;$$/s//\1LAYER Metal9 ;/' $(HANDOFF)/hb_top/hb_top.lef > $(VIEWS_SELFTEST)/bad_lef/hb_top.lef
	@grep -q 'LAYER Metal9 ;' $(VIEWS_SELFTEST)/bad_lef/hb_top.lef
	@if $(MAKE) --no-print-directory check-views VIEWS_CORNERS=slow VIEWS_DIR=$(VIEWS_SELFTEST)/fast_libs \
		VIEWS_LEF=$(HANDOFF)/hb_top/hb_top.lef VIEWS_LOGS=$(VIEWS_SELFTEST)/fast_libs \
		> $(VIEWS_SELFTEST)/fast_libs.log 2>&1; then echo "selftest: views check passed a slow view of fast libraries"; exit 1; fi; \
	grep -q '^check_views.tcl: slow FAIL light inputs differ' $(VIEWS_SELFTEST)/fast_libs/views_slow.log || \
		{ echo "selftest: views check failed on the fast-library view, but not on its slacks"; exit 1; }; \
	echo "selftest: $$(grep -h '^check_views.tcl: slow FAIL' $(VIEWS_SELFTEST)/fast_libs/views_slow.log)"
	@if $(MAKE) --no-print-directory check-views VIEWS_CORNERS=slow VIEWS_LEF=$(VIEWS_SELFTEST)/bad_lef/hb_top.lef \
		VIEWS_LOGS=$(VIEWS_SELFTEST)/bad_lef > $(VIEWS_SELFTEST)/bad_lef.log 2>&1; \
		then echo "selftest: views check passed an abstract with an unknown layer"; exit 1; fi; \
	grep -q '^check_views.tcl: slow FAIL the LEF reader' $(VIEWS_SELFTEST)/bad_lef/views_slow.log || \
		{ echo "selftest: views check failed on the bad abstract, but not on reading it"; exit 1; }; \
	echo "selftest: $$(grep -h '^check_views.tcl: slow FAIL the LEF reader' $(VIEWS_SELFTEST)/bad_lef/views_slow.log)"
	@$(MAKE) --no-print-directory $(VIEWS_SELFTEST)/slow_libs/part_views_fast.log VIEWS_LOGS=$(VIEWS_SELFTEST)/slow_libs \
		PART_VIEWS_DIR=$(VIEWS_SELFTEST)/slow_libs > $(VIEWS_SELFTEST)/slow_libs.log 2>&1 || \
		{ echo "selftest: the partition views check did not run"; exit 1; }
	@grep -q '^check_views_netlist.tcl: hb_part fast FAIL [0-9]* of [0-9]* figures differ' $(VIEWS_SELFTEST)/slow_libs/part_views_fast.log || \
		{ echo "selftest: partition views check passed a fast view of slow libraries"; exit 1; }
	@echo "selftest: $$(grep -h '^check_views_netlist.tcl: hb_part fast FAIL' $(VIEWS_SELFTEST)/slow_libs/part_views_fast.log)"

include tools/handoff.mk
