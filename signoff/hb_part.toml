# ==========================================================================
# hb_part.toml
# Sign-off configuration of the partition
# ==========================================================================
include = ["signoff/hb_part.limits.toml", "signoff/hb_part.feed.toml"]
design  = "designs/hb_part.json"

[files]
synth = "build/hb_part/synth/hb_part.v"
def   = "build/hb_part/final.def"
gds   = "build/hb_part/orfs/results/ihp-sg13g2/hb_part/base/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hb_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hb_part_shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets, derived from the block's in the budget document
# --------------------------------------------------------------------------

# Scan shift first, since the first entry that matches a port binds.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver    = "sg13g2_buf_4"
load_ff   = 10
against   = "mean"

[[timing.port]]
name      = "*"
input_ns  = [0.0, 5.6]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 10
against   = "mean"

# --------------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan flip-flops and stitched into four chains during layout"

# --------------------------------------------------------------------------
# Power goal
# --------------------------------------------------------------------------

# Power of the edge_rate run, after clock gating (release 1.0: 26.74 mW)
[[goal]]
figure = "power_mw"
max    = 22.0
