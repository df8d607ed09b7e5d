# ==========================================================================
# report.tcl
# Slack, skew and utilization of a stage
# ==========================================================================
# STAGE_DB and STAGE_SDC name the stage, SLOW_LIB_FILES and FAST_LIB_FILES
# the views; CLOCK_BUILT is 1 from the clock tree on.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$::env(CLOCK_BUILT)} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

puts "report.tcl: setup WNS [format %.3f [worst_slack -max -corner slow]] ns at slow"
puts "report.tcl: setup TNS [format %.3f [total_negative_slack -max -corner slow]] ns at slow"
puts "report.tcl: hold TNS [format %.3f [total_negative_slack -min -corner fast]] ns at fast"
puts "report.tcl: hold WNS [format %.3f [worst_slack -min -corner fast]] ns at fast"
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow
if {$::env(CLOCK_BUILT)} {
  report_clock_skew -corner slow
}
