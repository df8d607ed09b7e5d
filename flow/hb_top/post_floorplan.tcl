# ==========================================================================
# post_floorplan.tcl
# Scan flops, then the constraints again
# ==========================================================================

source flow/common/scan_swap.tcl

# The swap makes every flop anew, and exceptions that name flops would be
# written out without them, so the constraints are read again on the new
# instances.
read_sdc $::env(HB_TOP_SDC)
