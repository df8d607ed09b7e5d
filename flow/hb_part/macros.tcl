# ==========================================================================
# macros.tcl
# Memory placement of the partition
# ==========================================================================

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site 0.48
set row 3.78

proc macros_of {master_pattern {name_pattern *}} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  lmap name [lsort -dictionary $names] {$block findInst $name}
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc place_on_grid {inst x y orientation} {
  global site row
  set x [expr {floor($x / $site) * $site}]
  set y [expr {round($y / $row) * $row}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "macros.tcl: [$inst getName] at [format {%.2f %.2f} $x $y] $orientation"
}

# --------------------------------------------------------------------------
# Find the memories
# --------------------------------------------------------------------------

set queue_banks [macros_of RM_IHPSG13_2P_512x32* $::env(HB_QUEUE_PATTERN)]
set calendar [macros_of RM_IHPSG13_2P_512x32* $::env(HB_CALENDAR_PATTERN)]
set calibration [macros_of RM_IHPSG13_1P_1024x32*]

if {[llength $queue_banks] != 2 || [llength $calendar] != 1 || [llength $calibration] != 1} {
  error "macros.tcl: expected 2 queue banks, 1 calendar and 1 calibration table, found\
    [llength $queue_banks], [llength $calendar] and [llength $calibration]"
}
set all_macros [macros_of RM_IHPSG13_*]
if {[llength $all_macros] != 4} {
  error "macros.tcl: [llength $all_macros] memories, where 4 are placed"
}

# --------------------------------------------------------------------------
# Left column: queue banks and calendar
# --------------------------------------------------------------------------

# Pins are on the macros' bottom edge. Bank 0 is flipped (FS) and bank 1
# upright (N), so both face the pairing logic in the channel between them.
# The calendar stands above with its pins down toward the sort write logic.
lassign $queue_banks bank0 bank1
lassign [size_of $bank0] bank_width bank_height
set intake_top [expr {$core_bottom + $::env(HB_INTAKE_HEIGHT)}]

set y $intake_top
place_on_grid $bank0 $core_left $y MX
set y [expr {$y + $bank_height + $::env(HB_PAIR_CHANNEL)}]
place_on_grid $bank1 $core_left $y R0
set y [expr {$y + $bank_height + $::env(HB_SORT_CHANNEL)}]
place_on_grid [lindex $calendar 0] $core_left $y R0

set calendar_top [expr {[[[lindex $calendar 0] getBBox] yMax] / double($dbu)}]
if {$calendar_top > $core_top - 20.0} {
  error "macros.tcl: the left column ends at $calendar_top, too close to the core top at $core_top"
}

# --------------------------------------------------------------------------
# Right column: calibration table
# --------------------------------------------------------------------------

# Upright, so its pins face the intake band below it
set calibration [lindex $calibration 0]
lassign [size_of $calibration] cal_width cal_height
place_on_grid $calibration [expr {$core_right - $cal_width - $site}] $intake_top R0

# The opening between the columns carries all traffic from the intake band
# to the upper half past the calibration table.
set opening [expr {([[$calibration getBBox] xMin] - [[$bank0 getBBox] xMax]) / double($dbu)}]
if {$opening < 120.0} {
  error "macros.tcl: the opening between the columns is $opening um, under 120"
}
puts "macros.tcl: opening between the columns [format %.1f $opening] um"

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

# A thin hard halo all round, and half density in front of each pin edge so
# that the capture registers stay at the pins while leaving room for pin access.
set halo 4.0
set pin_zone 16.0
foreach inst $all_macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]

  set hard [odb::dbBlockage_create $block \
    [expr {int(($x0 - $halo) * $dbu)}] [expr {int(($y0 - $halo) * $dbu)}] \
    [expr {int(($x1 + $halo) * $dbu)}] [expr {int(($y1 + $halo) * $dbu)}]]

  if {[$inst getOrient] eq "MX"} {
    set zone [list [expr {$y1 + $halo}] [expr {$y1 + $halo + $pin_zone}]]
  } else {
    set zone [list [expr {$y0 - $halo - $pin_zone}] [expr {$y0 - $halo}]]
  }
  set partial [odb::dbBlockage_create $block \
    [expr {int($x0 * $dbu)}] [expr {int([lindex $zone 0] * $dbu)}] \
    [expr {int($x1 * $dbu)}] [expr {int([lindex $zone 1] * $dbu)}]]
  $partial setMaxDensity 50.0
}

# --------------------------------------------------------------------------
# Strip above the left column
# --------------------------------------------------------------------------

# Cells above the calendar could reach the rest only round the column's left
# edge, through the 5 um between the macros and the die edge, where their
# wires overflowed global routing. The strip is kept free of cells.
set column_right [expr {[[[lindex $calendar 0] getBBox] xMax] / double($dbu) + $halo}]
odb::dbBlockage_create $block \
  [expr {int($core_left * $dbu)}] [expr {int(($calendar_top + $halo) * $dbu)}] \
  [expr {int($column_right * $dbu)}] [expr {int($core_top * $dbu)}]
puts "macros.tcl: no cells above [format %.2f [expr {$calendar_top + $halo}]] left of [format %.2f $column_right]"
