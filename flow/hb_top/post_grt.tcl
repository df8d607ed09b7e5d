# ==========================================================================
# post_grt.tcl
# Last capacitance, slew, setup and hold repair on the global routes
# ==========================================================================

# Sign-off's extraction reads some long nets at twice the capacitance
# that the global routes give: an 800 um net from a framer register to a
# hold buffer at the output-buffer SRAMs was 149 fF here and 321 fF at
# sign-off (max RC), over the cells' 300 fF. In the band the detailed
# router also detours: a 671 um two-pin net was routed in 1,362 um and read
# at 376 fF. At 0.27 fF/um routed and twice the length, a net stays under
# 300 fF up to about 540 um of global route. Slew and capacitance are
# repaired once more after timing repair, with wires cut at 500 um, and
# setup is repaired again behind the new buffers.
#
# These last repairs read Metal5 at sign-off's capacitance. The platform's
# table gives it 0.086 fF/um. A least-squares fit of sign-off's extracted
# capacitance of the top's 12,496 signal nets of 50 um or more (the first
# layout of release 2.2, slow corner, max RC) on their routed length by
# layer gave 0.164, 0.192, 0.195 and 0.181 fF/um on Metal2 to Metal5: at
# nominal RC (1/1.12) within 14% of the table on Metal2 to Metal4, but
# 0.162 fF/um on Metal5, 1.9 times the table. A path to partition 3's
# cfg_addr[5] that crosses the band on Metal5 had +1.39 ns on the table's
# estimate and -0.413 ns at sign-off.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.62E-04
estimate_parasitics -global_routing

global_route -start_incremental
repair_design -max_wire_length 500 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup -setup_margin 0.5 -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Both repairs above rebuffer paths that the flow's hold repair had padded.
# Into the output buffer's low SRAM, whose clock comes about 0.23 ns after
# its address registers' at fast, that left 8 hold misses in the flow's
# final report and 4 at sign-off (-0.058 ns at B_ADDR[4], a setup repair's
# inverter pair around a hold buffer), on paths with over 7 ns of setup
# slack. Hold is repaired once more, at the flow's hold margin, and
# without taking any path under the setup repair's margin.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.5 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
