# ==========================================================================
# power.mk
# Sign-off power of both levels by unit and kind
# ==========================================================================

POWER_SIGNOFF ?= build/signoff
POWER_HANDOFF ?= $(or $(HANDOFF),build/handoff)
POWER_LIB     ?= $(or $(KIT_DIR),build/kit)/lib
POWER_OUT     ?= build/power
POWER_GROUPS  ?= 20
POWER_LEVELS  := hb_part hb_top

.PHONY: power-breakdown

# The block's report counts each partition at the power of the partition's
# own report, so both levels must come from the same sign-off folder.
power-breakdown:
	mkdir -p $(POWER_OUT)
	$(foreach level,$(POWER_LEVELS),python3 scripts/power_breakdown.py --level $(level) \
		--signoff $(POWER_SIGNOFF) --handoff $(POWER_HANDOFF) --lib $(POWER_LIB) \
		--groups $(POWER_GROUPS) --out $(POWER_OUT) &&) true
