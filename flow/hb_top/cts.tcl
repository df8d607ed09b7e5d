# ==========================================================================
# cts.tcl
# Constraints and repair after the clock tree
# ==========================================================================

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(HB_TOP_SDC)
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
repair_timing_helper
detailed_placement
check_placement -verbose
