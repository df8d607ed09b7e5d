# ==========================================================================
# post_cts.tcl
# Port budgets on the built tree, then timing repair
# ==========================================================================

# The budgets count from the mean clock arrival at the registers, which is
# only known once the tree stands, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(HB_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
