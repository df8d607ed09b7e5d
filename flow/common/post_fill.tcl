# ==========================================================================
# post_fill.tcl
# Removes one-site fill cells that abut nothing
# ==========================================================================

# A one-site fill cell keeps its implant regions below the minimum area
# unless a neighbour's merge with them. Such a cell at the core's right edge
# broke pSD.k in the partition, so lone one-site fills are taken out and the
# site is left empty.
set block [ord::get_db_block]

set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_fill_1"} {
    continue
  }
  set box [$inst getBBox]
  set left_x  [$box xMin]
  set right_x [$box xMax]
  set touching 0
  foreach span [dict get $occupied [$box yMin]] {
    lassign $span x0 x1
    if {$x1 == $left_x || $x0 == $right_x} {
      incr touching
    }
  }
  if {$touching == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "post_fill.tcl: $removed lone one-site fill cells removed"

orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
