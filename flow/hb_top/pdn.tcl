# ==========================================================================
# pdn.tcl
# Power grid of the top on Metal5 and TopMetal1
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Supply connections
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Strap pitch and offset from the partitions
# --------------------------------------------------------------------------

# The top's TopMetal1 straps lie exactly on the partitions' TopMetal1
# supply pins, which join them by overlap. Pitch, width and the first strap
# of each net are read from u_part1 as placed.
set part [$block findInst u_part1]
set strap_width 0
foreach net {VDD VSS} {
  set centres [list]
  foreach mpin [[[$part getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      set strap_width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    }
  }
  set centres [lsort -integer -unique $centres]
  set first($net) [expr {[lindex $centres 0] + [[$part getBBox] xMin]}]
  set pitch [expr {([lindex $centres 1] - [lindex $centres 0]) / double($dbu)}]
}
set core_left [[$block getCoreArea] xMin]
set first_net [expr {$first(VDD) < $first(VSS) ? "VDD" : "VSS"}]
set spacing   [expr {abs($first(VDD) - $first(VSS)) / double($dbu) - $strap_width}]
set offset    [expr {fmod(($first($first_net) - $core_left) / double($dbu) - $strap_width / 2, $pitch)}]
puts "pdn.tcl: TopMetal1 straps $strap_width wide at $pitch pitch, $first_net first at $offset from the core edge"

# --------------------------------------------------------------------------
# Standard-cell grid
# --------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $pitch -offset $offset \
  -spacing $spacing -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# --------------------------------------------------------------------------
# Output buffer macros
# --------------------------------------------------------------------------

# The memories' supply pins run upright on Metal4. Metal5 straps cross them
# and are joined to the TopMetal1 straps above.
define_pdn_grid -name memories -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
