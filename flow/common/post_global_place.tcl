# ==========================================================================
# post_global_place.tcl
# Spare clusters, then scan chains, after global placement
# ==========================================================================

source flow/common/spares.tcl
source flow/common/scan_stitch.tcl
