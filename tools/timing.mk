# ==========================================================================
# timing.mk
# Layout tool sessions of the timing checks
# ==========================================================================

TIMING_THREADS ?= 3
TIMING_SESSION  = $(LAYOUT_TOOL) -threads $(TIMING_THREADS) -no_splash -exit

# --------------------------------------------------------------------------
# Flat timing: flat_MODE_CORNER.log
# --------------------------------------------------------------------------

$(TIMING_LOGS)/flat_%.log: FORCE | timing-inputs
	@mkdir -p $(TIMING_LOGS)
	@echo "flat timing: $(call timing_level,$*) mode, $(call timing_corner,$*) corner"
	@FLAT_MODE=$(call timing_level,$*) FLAT_CORNER=$(call timing_corner,$*) \
	FLAT_LIBS="$(call timing_libs,flat,$(call timing_corner,$*))" \
	FLAT_SDC=constraints/hb_top_$(call timing_level,$*).sdc \
	FLAT_TOP_NETLIST=$(TIMING_INPUTS)/hb_top.v FLAT_PART_NETLIST=$(TIMING_INPUTS)/hb_part.v \
	FLAT_TOP_SPEF=$(TIMING_SPEF_DIR)/hb_top_$(call timing_corner,$*).spef \
	FLAT_PART_SPEF=$(TIMING_SPEF_DIR)/hb_part_$(call timing_corner,$*).spef \
	FLAT_REPORT=$(TIMING_LOGS)/flat_$*.rpt FLAT_CORE_PERIOD=$(FLAT_CORE_PERIOD) \
	$(TIMING_SESSION) scripts/flat_timing.tcl > $@ 2>&1; echo "session exit $$?" >> $@

# --------------------------------------------------------------------------
# Clock arrivals: clock_LEVEL_CORNER.log, with the rows in .txt
# --------------------------------------------------------------------------

$(TIMING_LOGS)/clock_%.log: FORCE | timing-inputs
	@mkdir -p $(TIMING_LOGS)
	@rm -f $(TIMING_LOGS)/clock_$*.txt
	@echo "clocks: $(call timing_level,$*) level, $(call timing_corner,$*) corner"
	@CLOCK_LEVEL=$(call timing_level,$*) CLOCK_CORNER=$(call timing_corner,$*) \
	CLOCK_LIBS="$(call timing_libs,$(call timing_level,$*),$(call timing_corner,$*))" \
	CLOCK_SDC=$(TIMING_SDC_$(call timing_level,$*)) \
	CLOCK_NETLISTS="$(TIMING_NETLISTS_$(call timing_level,$*))" \
	CLOCK_SPEF=$(TIMING_SPEF_DIR)/$(TIMING_SPEF_$(call timing_level,$*))_$(call timing_corner,$*).spef \
	CLOCK_PART_SPEF=$(TIMING_SPEF_DIR)/hb_part_$(call timing_corner,$*).spef \
	CLOCK_TABLE=$(TIMING_LOGS)/clock_$*.txt CLOCK_BOUND=$(CLOCK_BOUND) \
	$(TIMING_SESSION) scripts/clock_report.tcl > $@ 2>&1; echo "session exit $$?" >> $@
