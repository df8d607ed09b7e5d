# ==========================================================================
# hb_top.toml
# Sign-off configuration of the block
# ==========================================================================
include = "signoff/hb_top.limits.toml"
design  = "design.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
