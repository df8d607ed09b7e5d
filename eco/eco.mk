# ==========================================================================
# eco.mk
# Release 1.2: the patched copy of the RTL and bench
# ==========================================================================
#
# The frozen release's RTL and bench stay as they are. The patches in eco/
# apply to a copy under build/eco/src, which the ECO's synthesis, its
# sign-off configurations and its design files read.

ECO          := build/eco
ECO_SRC      := $(ECO)/src
ECO_PATCHES  := eco/rtl.patch eco/tb.patch
ECO_FROZEN   := $(sort $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.v))

.PHONY: eco-src

eco-src: $(ECO_SRC)/done

$(ECO)/stamp/src.sha: FORCE
	@flow/common/stamp.sh $@ $(ECO_PATCHES) $(ECO_FROZEN)

# A fresh copy each time, so that a patch never applies twice
$(ECO_SRC)/done: $(ECO)/stamp/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(patch) &&) true
	cp $< $@
