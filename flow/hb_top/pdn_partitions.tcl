# ==========================================================================
# pdn_partitions.tcl
# TopMetal1 straps across the partitions
# ==========================================================================

# The grid generator stops the top's straps at each partition's edge. The
# straps are carried across every partition on its own TopMetal1 supply
# pins, which joins the two by overlap.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set overlap [expr {round(10.0 * $dbu)}]
set layer   [[ord::get_db_tech] findLayer TopMetal1]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hb_part"} continue
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "TopMetal1"} continue
        set left  [expr {[$box xMin] + [$geometry xMin]}]
        set right [expr {[$box xMin] + [$geometry xMax]}]
        odb::dbSBox_create $swire $layer $left [expr {[$box yMin] - $overlap}] \
          $right [expr {[$box yMax] + $overlap}] STRIPE
      }
    }
  }
}
