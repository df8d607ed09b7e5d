# ==========================================================================
# spares.mk
# Spare-cell checks of both levels and their lists
# ==========================================================================

SPARES_DIR := build/checks/spares

.PHONY: check-spares check-spares-part check-spares-top check-spares-placed-part \
	check-spares-selftest

# Reach and clock from the level's layout settings
spare_setting = $(shell sed -n 's/^export $(2) *= *//p' $(1))

# spares_run: database, stage, layout settings, list (or empty), log
define spares_run
	mkdir -p $(dir $(5))
	CHECK_DB=$(1) CHECK_STAGE=$(2) CHECK_REACH=$(call spare_setting,$(3),HB_SPARE_REACH) \
	CHECK_CLOCK=$(call spare_setting,$(3),HB_SPARE_CLOCK) CHECK_LIST=$(4) \
	$(LAYOUT_SCRIPT) scripts/check_spares.tcl > $(5) 2>&1 \
		|| (grep -E '^(FAIL|Error|  )' $(5); exit 1)
	grep -E '^(PASS|NOTE)' $(5)
endef

# --------------------------------------------------------------------------
# Placed and final database of each level
# --------------------------------------------------------------------------

check-spares-placed-part: $(PART)/place.done
	$(call spares_run,$(PART_RESULTS)/3_place.odb,place,$(PART_CONFIG),,$(SPARES_DIR)/hb_part_place.log)

check-spares-part: check-spares-placed-part $(PART)/final.done
	$(call spares_run,$(PART_RESULTS)/6_final.odb,final,$(PART_CONFIG),$(SPARES_DIR)/hb_part_spares.csv,$(SPARES_DIR)/hb_part_final.log)

check-spares-top: $(TOP)/place.done $(TOP)/final.done
	$(call spares_run,$(TOP_RESULTS)/3_place.odb,place,$(TOP_CONFIG),,$(SPARES_DIR)/hb_top_place.log)
	$(call spares_run,$(TOP_RESULTS)/6_final.odb,final,$(TOP_CONFIG),$(SPARES_DIR)/hb_top_spares.csv,$(SPARES_DIR)/hb_top_final.log)

# The check must fail on the placed partition with one cluster taken out,
# and with one spare output wired to a design net.
check-spares-selftest: $(PART)/place.done
	mkdir -p $(SPARES_DIR)
	for damage in cluster output; do \
		if CHECK_BREAK=$$damage CHECK_DB=$(PART_RESULTS)/3_place.odb CHECK_STAGE=place \
			CHECK_REACH=$(call spare_setting,$(PART_CONFIG),HB_SPARE_REACH) \
			CHECK_CLOCK=$(call spare_setting,$(PART_CONFIG),HB_SPARE_CLOCK) \
			$(LAYOUT_SCRIPT) scripts/check_spares.tcl > $(SPARES_DIR)/selftest_$$damage.log 2>&1; then \
			echo "spare check passed with damage '$$damage'"; exit 1; fi; \
	done
	grep -E '^FAIL .*out of reach' $(SPARES_DIR)/selftest_cluster.log
	grep -E '^FAIL  spare outputs unconnected' $(SPARES_DIR)/selftest_output.log

check-spares: check-spares-part check-spares-top check-spares-selftest

# --------------------------------------------------------------------------
# Lists for the hand-off
# --------------------------------------------------------------------------

# Read from the copies of the final databases that the hand-off takes
$(HANDOFF)/hb_part/hb_part_spares.csv: $(HANDOFF_WORK)/sources.sha
	$(call spares_run,$(HANDOFF_WORK)/hb_part.odb,final,$(PART_CONFIG),$@,$(HANDOFF_WORK)/hb_part_spares.log)

$(HANDOFF)/hb_top/hb_top_spares.csv: $(HANDOFF_WORK)/sources.sha
	$(call spares_run,$(HANDOFF_WORK)/hb_top.odb,final,$(TOP_CONFIG),$@,$(HANDOFF_WORK)/hb_top_spares.log)

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

# Each level's cells, the spare clusters in red
SPARE_LEFS_hb_part := $(KIT_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(PART_MEMORIES),$(KIT_DIR)/lef/$(m).lef)
SPARE_LEFS_hb_top  := $(KIT_DIR)/lef/sg13g2_stdcell.lef $(KIT_DIR)/lef/$(TOP_MEMORY).lef $(PART_VIEWS)/hb_part.lef

doc/hb_part_spares.png: $(PART)/final.def eco/picture.py check-spares-part
	python3 eco/picture.py --def $< $(SPARE_LEFS_hb_part:%=--lef %) --added $(SPARES_DIR)/hb_part_spares.csv --out $@

doc/hb_top_spares.png: $(TOP)/final.def eco/picture.py check-spares-top
	python3 eco/picture.py --def $< $(SPARE_LEFS_hb_top:%=--lef %) --added $(SPARES_DIR)/hb_top_spares.csv --out $@
