# ==========================================================================
# size.mk
# Cells of each finished level counted by kind
# ==========================================================================

SIZE_OUT ?= build/size

KINDS_LEFS_hb_part = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach m,$(PART_MEMORIES),$(KIT_DIR)/lef/$(m).lef)
KINDS_LEFS_hb_top  = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	$(KIT_DIR)/lef/$(TOP_MEMORY).lef $(PART)/views/hb_part.lef

# Placed cells may not grow past release 1.0's layouts, so that a power
# change is not paid for in cells. The partition's bound also takes the
# cells of the queue ageing and the two release entries added in release
# 2.1: 1,356 synthesized cells at release 2.0's 1.40 placed cells each.
KINDS_MAX_hb_part ?= 26829
KINDS_MAX_hb_top  ?= 32485

.PHONY: cell-kinds

cell-kinds: $(SIZE_OUT)/hb_part_kinds.txt $(SIZE_OUT)/hb_top_kinds.txt

$(SIZE_OUT)/%_kinds.txt: build/%/final.def scripts/cell_kinds.tcl
	mkdir -p $(SIZE_OUT)
	KINDS_LEVEL=$* KINDS_DEF=$< KINDS_NETLIST=build/$*/synth/$*.v \
	KINDS_LOGS=build/$*/orfs/logs/ihp-sg13g2/$*/base KINDS_LEFS="$(KINDS_LEFS_$*)" KINDS_OUT=$@ \
	$(LAYOUT_SCRIPT) -no_init scripts/cell_kinds.tcl > $(SIZE_OUT)/$*_kinds.log 2>&1 \
		|| (grep -E '^(FAIL|Error)' $(SIZE_OUT)/$*_kinds.log; exit 1)
	cat $@
	@placed=$$(sed -n 's/^Placed cells, fill and macros out *\([0-9,]*\) .*/\1/p' $@ | tr -d ,); \
	test -n "$$placed" || { echo "cell-kinds: no placed-cell count in $@"; rm -f $@; exit 1; }; \
	if [ $$placed -gt $(KINDS_MAX_$*) ]; then echo "cell-kinds: $* FAIL $$placed placed cells, more than $(KINDS_MAX_$*)"; rm -f $@; exit 1; fi; \
	echo "cell-kinds: $* PASS $$placed placed cells, at most $(KINDS_MAX_$*)"
