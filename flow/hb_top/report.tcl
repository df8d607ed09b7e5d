# ==========================================================================
# report.tcl
# Slack, skew and latency of a top stage
# ==========================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)

# Port budgets count from the mean clock arrival once the tree stands, as
# in the flow's own repair after the tree.
set ::clock_tree_built $::env(CLOCK_BUILT)
read_sdc $::env(STAGE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

puts "report.tcl: setup WNS [format %.3f [worst_slack -max -corner slow]] ns at slow"
puts "report.tcl: setup TNS [format %.3f [total_negative_slack -max -corner slow]] ns at slow"
puts "report.tcl: hold WNS [format %.3f [worst_slack -min -corner fast]] ns at fast"
puts "report.tcl: hold TNS [format %.3f [total_negative_slack -min -corner fast]] ns at fast"
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_checks -path_delay min -corner fast -fields {fanout cap slew}
if {$::env(CLOCK_BUILT)} {
  report_clock_latency -include_internal_latency
}
