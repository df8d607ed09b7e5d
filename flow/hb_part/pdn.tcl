# ==========================================================================
# pdn.tcl
# Partition power grid on Metal5 and TopMetal1
# ==========================================================================

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Standard cell grid
# --------------------------------------------------------------------------

# The TopMetal1 straps are the partition's supply pins. The top runs its own
# TopMetal1 straps at the same pitch and offset over them. The pitch is a
# multiple of 0.96 um so that partitions set one pitch apart stay on the
# Metal2 and Metal3 track grids.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 76.80 -offset 13.60 -spacing 36.20 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# --------------------------------------------------------------------------
# Memory grid
# --------------------------------------------------------------------------

# The memories' supply pins run upright on Metal4. Metal5 straps cross them
# and reach the TopMetal1 straps above.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.00 -pitch 25.20 -offset 6.30 -spacing 10.60
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
