# ==========================================================================
# hb_top.toml
# Sign-off configuration of the block
# ==========================================================================
include = ["signoff/hb_top.limits.toml", "signoff/hb_top.feed.toml"]
design  = "design.json"

[files]
synth = "build/hb_top/synth/hb_top.v"
def   = "build/hb_top/final.def"
gds   = "build/hb_top/orfs/results/ihp-sg13g2/hb_top/base/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hb_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hb_top_shift.sdc"]

# --------------------------------------------------------------------------
# Memories and partitions
# --------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "hb_part"
lef  = "build/hb_part/views/hb_part.lef"
gds  = "build/hb_part/orfs/results/ihp-sg13g2/hb_part/base/6_final.gds"
lib  = { slow = "build/hb_part/views/hb_part_slow.lib", typical = "build/hb_part/views/hb_part_typ.lib", fast = "build/hb_part/views/hb_part_fast.lib" }

# --------------------------------------------------------------------------
# Power goal
# --------------------------------------------------------------------------

# Power of the workload run with the partitions at their own runs (release 1.0: 140.02 mW)
[[goal]]
figure = "power_mw"
max    = 118.0

# --------------------------------------------------------------------------
# Rule decks
# --------------------------------------------------------------------------

# The kit's extra rules are left out as at a release of over 10,000 cells.
# On this 4 x 3 mm die their front-end and latch-up decks had not ended after
# more than two hours. The partition's own run keeps every extra rule.
[decks]
extra_rules = false

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flip-flops are swapped to scan flip-flops and stitched into chains 16 to 19 during layout"

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "presetn"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and scan drives the resets from the pins"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_part*.scan_in"]
modes  = ["func"]
reason = "scan data into the partitions' chains, which a held-low scan_en leaves unused in functional mode"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "presetn"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_port.apb_up", "u_apb_port.request_toggle", "u_core_registers.core_alive", "u_core_registers.core_linked", "u_core_registers.acknowledge_toggle"]
reason = "request and acknowledge toggles and link levels of the APB crossing, each through a two-stage synchronizer, and no toggle is changed by a reset (it moves only with a request or an answer, or while the link is down)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_port.request_write", "u_apb_port.request_address", "u_apb_port.request_wdata", "u_core_registers.response_rdata"]
reason = "request and response words held from their toggle until the other side has synchronized it, and changed by no reset"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is one word, so the byte address bits are ignored as the interface specification states"
