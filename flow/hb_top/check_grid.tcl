# ==========================================================================
# check_grid.tcl
# Supply connections of placed and filled cells
# ==========================================================================

# Cells placed after the floorplan, the SRAMs' tie cells among them, and
# the fill cells join the grid only now. The check stops the flow on a cut
# rail, and the faults of the failing net stay in its report.
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/grid_$net_name.rpt
  puts "check_grid.tcl: $net_name connected"
}
