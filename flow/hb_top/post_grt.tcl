# ==========================================================================
# post_grt.tcl
# Last capacitance and slew repair on the global routes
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
report_check_types -max_slew -max_capacitance -violators
