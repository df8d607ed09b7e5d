# ==========================================================================
# config.mk
# Layout settings of the top, by flow stage
# ==========================================================================

export DESIGN_NAME     = hb_top
export DESIGN_NICKNAME = hb_top
export PLATFORM        = ihp-sg13g2

TOP_SCRIPTS = flow/hb_top
KIT_DIR   ?= build/kit
PART_VIEWS ?= build/hb_part/views
PART_GDS   ?= build/hb_part/orfs/results/ihp-sg13g2/hb_part/base/6_final.gds
TOP_NETLIST ?= build/hb_top/synth/hb_top.v

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = constraints/hb_top_layout.sdc
export HB_TOP_SDC          = $(SDC_FILE)

export ADDITIONAL_LEFS = $(KIT_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                         $(PART_VIEWS)/hb_part.lef
export ADDITIONAL_GDS  = $(KIT_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
                         $(PART_GDS)

export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_SLOW_LIBS  = $(KIT_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                               $(PART_VIEWS)/hb_part_slow.lib
export ADDITIONAL_FAST_LIBS  = $(KIT_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                               $(PART_VIEWS)/hb_part_fast.lib
export ADDITIONAL_TYP_LIBS   = $(KIT_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                               $(PART_VIEWS)/hb_part_typ.lib
export CORNERS = slow fast

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# An L: 4,050 x 3,000 um with the upper-right quarter notched from the
# inner corner (2,079.84, 1,470.42). The core keeps one site and one row
# inside the die.
export DIE_AREA  = 0 0 4050 0 4050 1470.42 2079.84 1470.42 2079.84 3000 0 3000
export CORE_AREA = 5.28 3.78 4044.72 3.78 4044.72 1466.64 2074.56 1466.64 2074.56 2996.22 5.28 2996.22

export MAKE_TRACKS        = $(TOP_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL      = $(TOP_SCRIPTS)/route.tcl
export FOOTPRINT_TCL      = $(TOP_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/post_floorplan.tcl
export PDN_TCL            = $(TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL       = $(TOP_SCRIPTS)/pdn_partitions.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS      = 0

# Spare clusters, then scan chains, after global placement. Every register
# lies within 250 um of a cluster (doc/floorplan.rst, section 9).
export POST_GLOBAL_PLACE_TCL  = flow/common/post_global_place.tcl
export HB_SPARE_REACH         = 250
export HB_SPARE_CLOCK         = core_clk

# The partitions' chains take scan bits 15 to 0. The scan port buffers are
# kept from repair, and each scan_out buffer stands beside its port.
export HB_SCAN_PORTS          = core_clk {16 17 18} pclk {19}
export HB_SCAN_PORT_BUFFERS   = kept
export HB_SCAN_OUT_BUFFER     = port
export POST_DETAIL_PLACE_TCL  = $(TOP_SCRIPTS)/check_grid.tcl

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The cells' fanout limit of 8 holds on the clock too. CTS_ARGS replaces
# the cluster settings, so they are given again there. Without a skew limit
# the tree builder spends skew on timing, which the port budgets forbid.
export CTS_ARGS               = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.45 -useful_skew 0.3
export PRE_CTS_TCL            = flow/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_SCRIPTS)/cts.tcl

# Hold into the SRAM inputs needs the extra margin, and timed flat with
# the flow's own parasitics the top's scan paths read up to 0.1 ns worse
export HOLD_SLACK_MARGIN  = 0.15
export SETUP_SLACK_MARGIN = 0.0

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/post_grt.tcl
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2
export POST_FILLCELL_TCL = $(TOP_SCRIPTS)/post_fill.tcl
