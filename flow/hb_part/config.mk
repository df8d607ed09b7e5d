# ==========================================================================
# config.mk
# Layout settings of the hb_part partition
# ==========================================================================
# Paths count from the repository root, where make runs the flow.

export DESIGN_NAME     = hb_part
export DESIGN_NICKNAME = hb_part
export PLATFORM        = ihp-sg13g2
export NUM_CORES       = 6

HB_FLOW = flow/hb_part
HB_KIT  = build/kit
MEMORIES = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# --------------------------------------------------------------------------
# Netlist, constraints and views
# --------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = build/hb_part/synth/hb_part.v
export SDC_FILE            = constraints/hb_part_layout.sdc
export HB_SDC_FILE         = constraints/hb_part_layout.sdc

export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(HB_KIT)/lef/$(m).lef)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(HB_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(foreach m,$(MEMORIES),$(HB_KIT)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES  = $(HB_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach m,$(MEMORIES),$(HB_KIT)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES   = $(HB_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(foreach m,$(MEMORIES),$(HB_KIT)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES       = $(TYP_LIB_FILES)
export ADDITIONAL_GDS  = $(foreach m,$(MEMORIES),$(HB_KIT)/gds/$(m).gds)

# The pin script is the footprint hook, so the pad views stay out
export LOAD_ADDITIONAL_FILES = 0

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# 2,604 sites by 307 rows; the derivation is in doc/budgets.rst
export DIE_AREA  = 0 0 1249.92 1160.46
export CORE_AREA = 4.80 7.56 1245.12 1152.90

# Macro roles by instance name, as the RTL's hierarchy gives them
export HB_QUEUE_PATTERN    = *queue*
export HB_CALENDAR_PATTERN = *calendar*
export HB_INTAKE_HEIGHT    = 230.0
export HB_PAIR_CHANNEL     = 110.0
export HB_SORT_CHANNEL     = 120.0

export MAKE_TRACKS         = flow/common/tracks.tcl
export FASTROUTE_TCL       = flow/common/layers.tcl
export FOOTPRINT_TCL       = $(HB_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HB_FLOW)/macros.tcl
export PDN_TCL             = $(HB_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62

# Spare clusters, then scan chains, after global placement. Every register
# lies within 150 um of a cluster (doc/floorplan.rst, section 9).
export POST_GLOBAL_PLACE_TCL = flow/common/post_global_place.tcl
export HB_SPARE_REACH        = 150
export HB_SPARE_CLOCK        = core_clk

# Four chains on scan bits 0 to 3; port buffers free, each scan_out
# buffer at its chain's last flop
export HB_SCAN_CHAINS        = 4

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The cells' fanout limit of 8 binds the tree's leaves too. CTS_ARGS
# replaces the cluster size, so it is given again there.
export CTS_CLUSTER_SIZE       = 8
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 8 -max_skew 0.15
export PRE_CTS_TCL            = flow/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/common/post_cts.tcl

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# Hold slack kept in hand at every end. The SRAMs' inputs, which sign-off
# times with min RC at the fast corner, get 0.05 ns more: their clock pins
# take 0.10 ns of hold uncertainty in repair, against the clock's 0.05
# (flow/common/post_cts.tcl), so that they keep 0.15 ns in hand as before.
export HOLD_SLACK_MARGIN        = 0.10
export HB_SRAM_HOLD_UNCERTAINTY = 0.10
export SETUP_SLACK_MARGIN       = 0.0

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# The repairs on the global routes read Metal5 at 0.154 fF/um: a
# least-squares fit of sign-off's extracted capacitance (slow corner, max
# RC) of the partition's 7,965 signal nets of 50 um or more on their routed
# length by layer gave 0.171, 0.198, 0.178 and 0.154 fF/um on Metal2 to
# Metal5, against the platform's 0.086 on Metal5. A path whose nets ran
# 195 and 228 um on Metal5 through a NAND4 and a NOR2 missed setup by
# 0.072 ns at sign-off.
export PRE_GLOBAL_ROUTE_TCL  = flow/common/pre_grt.tcl
export HB_METAL5_CAPACITANCE = 1.54E-04

# --------------------------------------------------------------------------
# Finishing
# --------------------------------------------------------------------------

# Decap cells break rule M1.b, so fill is plain filler
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FILLCELL_TCL = flow/common/post_fill.tcl
