# ==========================================================================
# floorplan.tcl
# Partitions, output buffer and keep-outs of the top
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The die is an L. Its one reflex vertex is the inner corner of the notch,
# where the band meets the strip.
set die_box    [$block getDieArea]
set die_width  [expr {[$die_box xMax] / double($dbu)}]
set die_height [expr {[$die_box yMax] / double($dbu)}]
set corner_x   0
set corner_y   0
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
    set corner_x $x
    set corner_y $y
  }
}
if {$corner_x == 0} {
  error "floorplan.tcl: the die has no notch"
}
puts "floorplan.tcl: die $die_width x $die_height, inner corner ($corner_x, $corner_y)"

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

set feed_width     149.76
set bottom_gap     37.8
set track_pitch    0.48
set channel_limit  100.0

set partitions [list]
foreach index {0 1 2 3} {
  set inst [$block findInst u_part$index]
  if {$inst eq "NULL"} {
    error "floorplan.tcl: u_part$index is missing"
  }
  lappend partitions $inst
}
set part_master [[lindex $partitions 0] getMaster]
set part_width  [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

# The top's TopMetal1 straps run straight over the partitions, so the
# partitions stand apart by a whole number of strap pitches. The pitch is
# read from the partition's ground pins alone, since VDD and VSS alternate.
set strap_centres [list]
foreach mpin [[$part_master findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
    lappend strap_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set strap_centres [lsort -real -unique $strap_centres]
if {[llength $strap_centres] < 2} {
  error "floorplan.tcl: hb_part has no TopMetal1 supply straps"
}
set strap_pitch [expr {[lindex $strap_centres 1] - [lindex $strap_centres 0]}]
set part_step   [expr {ceil($part_width / $strap_pitch - 1e-6) * $strap_pitch}]
set channel     [expr {$part_step - $part_width}]
if {$channel > $channel_limit} {
  error "floorplan.tcl: a strap pitch of $strap_pitch leaves $channel um between partitions"
}

# A step of whole 0.96 um keeps the partitions' pins on the Metal2 and
# Metal3 tracks of the top.
if {abs($part_step / 0.96 - round($part_step / 0.96)) > 1e-6} {
  error "floorplan.tcl: a step of $part_step um puts the partitions' pins off the tracks"
}

# Bottom row from left to right, and u_part0 above u_part1 on the band
set origins [dict create \
  u_part1 [list $feed_width $bottom_gap] \
  u_part2 [list [expr {$feed_width + $part_step}] $bottom_gap] \
  u_part3 [list [expr {$feed_width + 2 * $part_step}] $bottom_gap] \
  u_part0 [list $feed_width $corner_y]]

dict for {name origin} $origins {
  lassign $origin x y
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set band_height [expr {$corner_y - $bottom_gap - $part_height}]
set strip_width [expr {$corner_x - $feed_width - $part_width}]
set right_edge  [expr {$feed_width + 2 * $part_step + $part_width}]
if {$right_edge > $die_width || $corner_y + $part_height > $die_height} {
  error "floorplan.tcl: the partitions do not fit the die"
}
puts "floorplan.tcl: channel $channel, band $band_height, strip $strip_width, u_part3 ends at $right_edge"

# --------------------------------------------------------------------------
# Output buffer
# --------------------------------------------------------------------------

# Both macros sit in the band under the notch, next to the inner corner,
# upright so that their pins face the band below them.
set memory_gap  20.16
set memory_x    [expr {$corner_x + $memory_gap}]
set memories    [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend memories $inst
  }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
foreach inst $memories {
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set y      [expr {floor(($corner_y - $memory_gap - $height) / 3.78) * 3.78}]
  set x      [expr {round($memory_x / $track_pitch) * $track_pitch}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "floorplan.tcl: [$inst getName] at ($x, $y)"
  set memory_x [expr {$x + $width + 2 * $memory_gap}]
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

# A thin halo keeps cells off the partition edges, where the edge and
# interface pins are reached from the top's routes.
set part_halo   5.04
set memory_halo 10.08
foreach inst $partitions {
  set box [$inst getBBox]
  set halo [expr {round($part_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach inst $memories {
  set box [$inst getBBox]
  set halo [expr {round($memory_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

source [file join [file dirname [info script]] pins.tcl]
