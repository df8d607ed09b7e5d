# ==========================================================================
# hb_part.toml
# Sign-off configuration of the partition
# ==========================================================================
include = "signoff/hb_part.limits.toml"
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
