# ==========================================================================
# post_fill.tcl
# Lone one-site fills out, then the grid check
# ==========================================================================

source flow/common/post_fill.tcl
source flow/hb_top/check_grid.tcl
