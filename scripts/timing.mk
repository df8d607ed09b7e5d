# ==========================================================================
# timing.mk
# Flat timing and clock checks across the hierarchy
# ==========================================================================

TIMING_MAKEFILE := $(firstword $(MAKEFILE_LIST))

CHECKS       := build/checks
TIMING_WORK  ?= build/checks/timing_inputs
TIMING_INPUTS = $(TIMING_WORK)/inputs
TIMING_LOGS  ?= $(CHECKS)
TIMING_KIT   ?= build/kit

TIMING_MODES   ?= func shift
TIMING_CORNERS ?= slow fast
TIMING_LEVELS  ?= hb_part hb_top flat

# --------------------------------------------------------------------------
# Layouts measured
# --------------------------------------------------------------------------

TIMING_TOP_NETLIST  ?= $(firstword $(wildcard build/hb_top/final.v) build/hb_top/route.v)
TIMING_PART_NETLIST ?= build/hb_part/final.v
TIMING_PART_VIEWS   ?= build/hb_part/views

# The parasitics are those that sign-off extracts, one file a corner (max
# RC at slow, min RC at fast), from each level's run of that check alone.
# The flows' own extraction gave 4 times less wire resistance and 4% more
# capacitance, which left flat hold 20 to 40 ps away from sign-off's.
TIMING_SIGNOFF_hb_top  ?= build/hb_top/extraction
TIMING_SIGNOFF_hb_part ?= build/hb_part/extraction
timing_signoff_spef = $(TIMING_SIGNOFF_$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef

TIMING_SOURCES = $(TIMING_TOP_NETLIST) $(TIMING_PART_NETLIST) \
	$(foreach level,hb_top hb_part,$(foreach corner,$(TIMING_CORNERS),$(call timing_signoff_spef,$(level),$(corner)))) \
	$(foreach corner,$(TIMING_CORNERS),$(TIMING_PART_VIEWS)/hb_part_$(corner).lib)

# Sign-off times the slow corner with max RC and the fast one with min RC,
# as the nominal capacitance times 1.12 and 0.88.
TIMING_RC_slow := 1.12
TIMING_RC_fast := 0.88

# Folder of the corner SPEFs; the self-test points it at an empty one
TIMING_SPEF_DIR ?= $(TIMING_INPUTS)

# --------------------------------------------------------------------------
# Libraries by corner
# --------------------------------------------------------------------------

TIMING_CELL_slow := $(TIMING_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TIMING_CELL_fast := $(TIMING_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TIMING_SRAM_slow := slow_1p08V_125C
TIMING_SRAM_fast := fast_1p32V_m55C

TIMING_TOP_SRAMS  := RM_IHPSG13_2P_256x32_c2_bm_bist
TIMING_PART_SRAMS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# $(call timing_libs,LEVEL,CORNER): the top alone takes the partition's view
TIMING_SRAMS_flat    := $(TIMING_TOP_SRAMS) $(TIMING_PART_SRAMS)
TIMING_SRAMS_hb_part := $(TIMING_PART_SRAMS)
TIMING_SRAMS_hb_top  := $(TIMING_TOP_SRAMS)
timing_libs = $(TIMING_CELL_$(2)) \
	$(foreach m,$(TIMING_SRAMS_$(1)),$(TIMING_KIT)/lib/$(m)_$(TIMING_SRAM_$(2)).lib) \
	$(if $(filter hb_top,$(1)),$(TIMING_INPUTS)/hb_part_$(2).lib)

# --------------------------------------------------------------------------
# Session inputs by level
# --------------------------------------------------------------------------

TIMING_NETLISTS_hb_part := $(TIMING_INPUTS)/hb_part.v
TIMING_NETLISTS_hb_top  := $(TIMING_INPUTS)/hb_top.v
TIMING_NETLISTS_flat    := $(TIMING_INPUTS)/hb_part.v $(TIMING_INPUTS)/hb_top.v
TIMING_SDC_hb_part := constraints/hb_part_func.sdc
TIMING_SDC_hb_top  := constraints/hb_top_func.sdc
TIMING_SDC_flat    := constraints/hb_top_func.sdc
TIMING_SPEF_hb_part := hb_part
TIMING_SPEF_hb_top  := hb_top
TIMING_SPEF_flat    := hb_top

# A run is MODE_CORNER or LEVEL_CORNER, and a level may hold an underscore
timing_corner = $(lastword $(subst _, ,$(1)))
timing_level  = $(patsubst %_$(call timing_corner,$(1)),%,$(1))

FLAT_RUNS  = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))
CLOCK_RUNS = $(foreach level,$(TIMING_LEVELS),$(foreach corner,$(TIMING_CORNERS),$(level)_$(corner)))

.PHONY: timing-inputs check-flat-timing check-clocks check-timing-selftest

# --------------------------------------------------------------------------
# Copies of the current layouts
# --------------------------------------------------------------------------

# The layouts are rebuilt while the checks run, so every session reads
# copies taken at one moment. A source that changes during the copy stops
# the check, and the sessions refuse a netlist that its SPEF does not fit.
# TIMING_REUSE=1 keeps the last copies.
timing-inputs: $(PART)/extraction.done $(TOP)/extraction.done
	@mkdir -p $(CHECKS)
	@if [ "$(TIMING_REUSE)" = 1 ] && [ -f $(TIMING_INPUTS)/sources.txt ]; then exit 0; fi; \
	rm -rf $(TIMING_INPUTS) && mkdir -p $(TIMING_INPUTS) && \
	before=$$(stat -c '%n %Y %s' $(TIMING_SOURCES)) || exit 1; \
	cp $(TIMING_TOP_NETLIST) $(TIMING_INPUTS)/hb_top.v && \
	cp $(TIMING_PART_NETLIST) $(TIMING_INPUTS)/hb_part.v && \
	$(foreach level,hb_top hb_part,$(foreach corner,$(TIMING_CORNERS),\
		cp $(call timing_signoff_spef,$(level),$(corner)) $(TIMING_INPUTS)/$(level)_$(corner).spef &&)) \
	$(foreach corner,$(TIMING_CORNERS),cp $(TIMING_PART_VIEWS)/hb_part_$(corner).lib $(TIMING_INPUTS)/ &&) true || exit 1; \
	after=$$(stat -c '%n %Y %s' $(TIMING_SOURCES)); \
	if [ "$$before" != "$$after" ]; then echo "timing-inputs: a layout changed while it was copied, run again"; exit 1; fi; \
	for level in hb_top hb_part; do \
		$(foreach corner,$(TIMING_CORNERS),grep -q '^\*C_UNIT $(TIMING_RC_$(corner)) PF' $(TIMING_INPUTS)/$${level}_$(corner).spef || \
			{ echo "timing-inputs: $${level}_$(corner).spef is not at $(TIMING_RC_$(corner)) times nominal capacitance"; exit 1; };) \
	done; \
	ls -l --time-style='+%Y-%m-%d %H:%M:%S' $(TIMING_SOURCES) | awk '{print $$6, $$7, $$8}' > $(TIMING_INPUTS)/sources.txt; \
	cp $(TIMING_INPUTS)/sources.txt $(CHECKS)/timing_sources.txt; \
	sed 's/^/timing-inputs: /' $(TIMING_INPUTS)/sources.txt

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# Each session leaves its result line and exit status in its log, so that
# every mode and corner runs before the check is judged.
check-flat-timing: $(FLAT_RUNS:%=$(TIMING_LOGS)/flat_%.log)
	@grep -h '^flat_timing.tcl: [a-z]* [a-z]* \(PASS\|FAIL\)' $^ | tee $(TIMING_LOGS)/flat_timing.txt
	@cat $(TIMING_INPUTS)/sources.txt >> $(TIMING_LOGS)/flat_timing.txt
	@! grep -q '^session exit [1-9]' $^
	@test $$(grep -c ' PASS ' $(TIMING_LOGS)/flat_timing.txt) -eq $(words $(FLAT_RUNS))

check-clocks: $(CLOCK_RUNS:%=$(TIMING_LOGS)/clock_%.log)
	@{ printf '%-8s %-6s %-9s %-12s %6s %7s %7s %7s %7s  %6s %6s\n' \
		level corner clock sinks count min max mean spread offset bound; \
		cat $(CLOCK_RUNS:%=$(TIMING_LOGS)/clock_%.txt) 2>/dev/null; } | tee $(TIMING_LOGS)/clocks.txt
	@grep -h '^clock_report.tcl: [a-z_]* [a-z]* \(PASS\|FAIL\)' $^
	@! grep -q '^session exit [1-9]' $^

# Each check must fail, for the expected reason, on a bad input: a
# core_clk period below the worst path, a missing SPEF and a clock report
# without its partition SPEF.
check-timing-selftest: timing-inputs
	@mkdir -p $(CHECKS)/selftest
	@if $(MAKE) -f $(TIMING_MAKEFILE) --no-print-directory check-flat-timing TIMING_REUSE=1 TIMING_MODES=func TIMING_CORNERS=slow \
		FLAT_CORE_PERIOD=8.5 TIMING_LOGS=$(CHECKS)/selftest/period > $(CHECKS)/selftest/period.log 2>&1; \
		then echo "selftest: flat timing passed a 8.5 ns core_clk"; exit 1; fi; \
	grep -q 'FAIL setup -' $(CHECKS)/selftest/period/flat_func_slow.log || \
		{ echo "selftest: flat timing failed at 8.5 ns, but not on setup slack"; exit 1; }; \
	echo "selftest: flat timing fails at 8.5 ns: $$(grep -h -o 'FAIL setup [-0-9.]* ns' $(CHECKS)/selftest/period/flat_func_slow.log)"
	@if $(MAKE) -f $(TIMING_MAKEFILE) --no-print-directory check-flat-timing TIMING_REUSE=1 TIMING_MODES=func TIMING_CORNERS=fast \
		TIMING_SPEF_DIR=$(TIMING_WORK)/missing TIMING_LOGS=$(CHECKS)/selftest/spef > $(CHECKS)/selftest/spef.log 2>&1; \
		then echo "selftest: flat timing passed without SPEF"; exit 1; fi; \
	grep -q "FLAT_TOP_SPEF: .* can't be read" $(CHECKS)/selftest/spef/flat_func_fast.log || \
		{ echo "selftest: flat timing failed without SPEF, but for another reason"; exit 1; }; \
	echo "selftest: flat timing fails without SPEF"
	@if $(MAKE) -f $(TIMING_MAKEFILE) --no-print-directory check-clocks TIMING_REUSE=1 TIMING_LEVELS=flat TIMING_CORNERS=slow \
		TIMING_SPEF_DIR=$(TIMING_WORK)/missing TIMING_LOGS=$(CHECKS)/selftest/clocks > $(CHECKS)/selftest/clocks.log 2>&1; \
		then echo "selftest: clock check passed without SPEF"; exit 1; fi; \
	grep -q "can't be read" $(CHECKS)/selftest/clocks/clock_flat_slow.log || \
		{ echo "selftest: clock check failed without SPEF, but for another reason"; exit 1; }; \
	echo "selftest: clock check fails without SPEF"
	@if $(MAKE) -f $(TIMING_MAKEFILE) --no-print-directory check-clocks TIMING_REUSE=1 TIMING_LEVELS=hb_part TIMING_CORNERS=slow \
		CLOCK_BOUND=0.02 TIMING_LOGS=$(CHECKS)/selftest/bound > $(CHECKS)/selftest/bound.log 2>&1; \
		then echo "selftest: clock check passed a 20 ps bound"; exit 1; fi; \
	grep -q 'port registers .* from the mean' $(CHECKS)/selftest/bound/clock_hb_part_slow.log || \
		{ echo "selftest: clock check failed at 20 ps, but not on the bound"; exit 1; }; \
	echo "selftest: clock check fails at a 20 ps bound"
