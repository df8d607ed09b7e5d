# ==========================================================================
# check_floorplan.tcl
# Holds a level to its floorplan, utilization and scan targets
# ==========================================================================

set level   $::env(CHECK_LEVEL)
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc pass {message} {
  puts "PASS  $message"
}

proc note {message} {
  puts "NOTE  $message"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# --------------------------------------------------------------------------
# Utilization of the area outside macros and halos
# --------------------------------------------------------------------------

# Area of a rectilinear polygon inside a box, by horizontal slabs
proc area_inside {points x0 y0 x1 y1} {
  set edges {}
  set ys [list $y0 $y1]
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] ax ay
    lassign [lindex $points [expr {($i + 1) % $count}]] bx by
    lappend ys $ay
    if {$ax == $bx && $ay != $by} {
      lappend edges [list $ax [expr {min($ay, $by)}] [expr {max($ay, $by)}]]
    }
  }
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 1} {$i < [llength $ys]} {incr i} {
    set low  [lindex $ys [expr {$i - 1}]]
    set high [lindex $ys $i]
    if {$low < $y0 || $high > $y1} continue
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach edge $edges {
      lassign $edge x edge_low edge_high
      if {$edge_low < $middle && $middle < $edge_high} {
        lappend crossings $x
      }
    }
    foreach {left right} [lsort -real $crossings] {
      set width [expr {min($right, $x1) - max($left, $x0)}]
      if {$width > 0} {
        set area [expr {$area + $width * double($high - $low)}]
      }
    }
  }
  return $area
}

# Standard-cell area over the core inside the die outline, less every macro
# grown by its halo (CHECK_HALO pairs a master pattern with a halo in um).
# Fill, tap and antenna cells are left out.
proc utilization {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [area_inside [[$block getDieAreaPolygon] getPoints] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set macro_area 0.0
  set cell_area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    if {[$master isBlock]} {
      set halo ""
      foreach {pattern size} $::env(CHECK_HALO) {
        if {[string match $pattern [$master getName]]} {
          set halo [expr {$size * $dbu}]
          break
        }
      }
      if {$halo eq ""} {
        error "no halo in CHECK_HALO for [$master getName]"
      }
      set macro_area [expr {$macro_area + ($width + 2 * $halo) * double($height + 2 * $halo)}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      set cell_area [expr {$cell_area + $width * double($height)}]
    }
  }
  return [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}

# The outline is judged on the floorplan database, which holds the netlist
# with its scan flip-flops and tie cells before placement adds port and
# repair buffers and the tree.
read_def $::env(CHECK_FLOORPLAN_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "floorplan database holds [$block getName], not $level"
}

set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "floorplan database holds $plain_flops flip-flops without scan"
}

set utilization [utilization $block]
lassign $::env(CHECK_UTILIZATION) low high
if {$utilization < $low || $utilization > $high} {
  fail "utilization at the floorplan [format %.1f $utilization]% outside $low to $high%"
} else {
  pass "utilization at the floorplan [format %.1f $utilization]% of the area outside macros and halos"
}

# A session holds one design, so the floorplan is dropped before the
# placed level is read.
odb::dbChip_destroy [[ord::get_db] getChip]

# --------------------------------------------------------------------------
# Read the placed layout
# --------------------------------------------------------------------------

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Layout settings as make variables
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set die    [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# --------------------------------------------------------------------------
# Memories: release, orientation, overlap
# --------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
    fail "withdrawn macro [$inst getName]"
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
pass "[llength $macros] macros, none withdrawn"

foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "[$inst getName] placed $orient, only N or FS allowed"
  }
  if {![$inst isFixed]} {
    fail "[$inst getName] is not fixed"
  }
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} {
      continue
    }
    lassign [box_of $a] ax0 ay0 ax1 ay1
    lassign [box_of $b] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      fail "[$a getName] overlaps [$b getName]"
    }
  }
}

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

if {[dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], signals stop at Metal5"
} else {
  pass "signals limited to Metal5"
}

set top_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {TopMetal1 TopMetal2}} {
        if {[$bterm getSigType] ni {POWER GROUND}} {
          fail "signal pin [$bterm getName] on $layer"
        }
      }
      if {$layer eq "TopMetal2"} {
        fail "supply pin [$bterm getName] on TopMetal2"
      }
    }
  }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc pin_box {bterm} {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  set box [lindex $boxes 0]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
            [[$box getTechLayer] getName]]
}

proc edge_of {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  lassign [pin_box $bterm] x0 y0 x1 y1
  if {abs($y0 - $die_y0) < 0.01} { return bottom }
  if {abs($y1 - $die_y1) < 0.01} { return top }
  if {abs($x0 - $die_x0) < 0.01} { return left }
  if {abs($x1 - $die_x1) < 0.01} { return right }
  return inside
}

# Mean x of each channel's edge pins, which must rise with the channel
proc channel_of {name} {
  if {[regexp {^edge_valid\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  if {[regexp {^edge_data\[(\d+)\]$} $name -> bit]} {
    return [expr {$bit / 20}]
  }
  return -1
}

set channel_x [dict create]
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin [$bterm getName] not placed"
    incr unplaced
    continue
  }
  set name    [$bterm getName]
  set channel [channel_of $name]
  lassign [pin_box $bterm] x0 y0 x1 y1 layer
  set side [edge_of $bterm]
  if {$channel >= 0} {
    if {$side ne "bottom"} {
      fail "$name on the $side edge, edge ports belong on the bottom"
    }
    dict lappend channel_x $channel [expr {($x0 + $x1) / 2.0}]
  }
}

set previous -1.0
set order_ok 1
foreach channel [lsort -integer [dict keys $channel_x]] {
  set xs   [dict get $channel_x $channel]
  set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  if {$mean <= $previous} {
    fail "channel $channel edge pins out of order (mean x $mean um)"
    set order_ok 0
  }
  set previous $mean
}
if {$order_ok} {
  pass "edge pins on the bottom edge in channel order ([dict size $channel_x] channels)"
}

# --------------------------------------------------------------------------
# Partition: columns, opening, intake band, interface pins
# --------------------------------------------------------------------------

if {$level eq "hb_part"} {
  set queue_right 0.0
  set calib_left  $die_x1
  set lowest      $die_y1
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set lowest [expr {min($lowest, $y0)}]
    switch [[$inst getMaster] getName] {
      RM_IHPSG13_2P_512x32_c2_bm_bist  { set queue_right [expr {max($queue_right, $x1)}] }
      RM_IHPSG13_1P_1024x32_c2_bm_bist { set calib_left  [expr {min($calib_left, $x0)}] }
    }
  }

  set opening [expr {$calib_left - $queue_right}]
  if {$opening < 120.0} {
    fail "opening between the columns is [format %.1f $opening] um, at least 120 needed"
  } else {
    pass "opening between the columns [format %.1f $opening] um"
  }

  set band [dict get $settings HB_INTAKE_HEIGHT]
  if {$lowest - $die_y0 < $band} {
    fail "a macro reaches into the intake band ([format %.1f [expr {$lowest - $die_y0}]] um from the bottom edge, band $band um)"
  } else {
    pass "intake band of $band um free of macros"
  }

  set right_third [expr {$die_x0 + 2.0 * ($die_x1 - $die_x0) / 3.0}]
  set misplaced 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [channel_of $name] >= 0} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      continue
    }
    lassign [pin_box $bterm] x0 y0 x1 y1
    if {[edge_of $bterm] ne "top" || $x0 < $right_third} {
      fail "$name not on the top edge's right third"
      incr misplaced
    }
  }
  if {$misplaced == 0} {
    pass "interface pins on the top edge's right third"
  }
}

# --------------------------------------------------------------------------
# Top: notch, partitions, channels, feed channel, pin sides
# --------------------------------------------------------------------------

if {$level eq "hb_top"} {
  # The die polygon's inner corner, from the layout settings
  set outline [dict get $settings DIE_AREA]
  set notch_x [lindex $outline 6]
  set notch_y [lindex $outline 7]
  if {[llength $outline] != 12 || $notch_x <= $die_x0 || $notch_y <= $die_y0} {
    fail "die outline is not the L with the notch at the upper right"
  } else {
    pass "L outline, inner corner at ($notch_x, $notch_y)"
  }

  # Nothing placed in the notch
  set in_notch 0
  foreach inst [$block getInsts] {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x1 > $notch_x + 0.01 && $y1 > $notch_y + 0.01} {
      incr in_notch
    }
  }
  if {$in_notch > 0} {
    fail "$in_notch instances reach into the notch"
  } else {
    pass "notch free of instances"
  }

  # Partitions: three on the bottom row, one above the band
  set bottom_row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "hb_part"} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] placed [$inst getOrient], partitions stand N"
    }
    lassign [box_of $inst] x0 y0 x1 y1
    if {$y0 < $notch_y} {
      lappend bottom_row [list $x0 $x1 [$inst getName]]
    }
  }
  set bottom_row [lsort -real -index 0 $bottom_row]
  if {[llength $bottom_row] != 3} {
    fail "[llength $bottom_row] partitions on the bottom row, 3 expected"
  }
  set feed [expr {[lindex $bottom_row 0 0] - $die_x0}]
  if {$feed < 145.0 || $feed > 160.0} {
    fail "feed channel [format %.1f $feed] um wide, about 150 planned"
  } else {
    pass "feed channel [format %.1f $feed] um wide"
  }
  set widest 0.0
  for {set i 1} {$i < [llength $bottom_row]} {incr i} {
    set gap [expr {[lindex $bottom_row $i 0] - [lindex $bottom_row [expr {$i - 1}] 1]}]
    set widest [expr {max($widest, $gap)}]
  }
  if {$widest > 100.0} {
    fail "a channel between partitions is [format %.1f $widest] um wide, at most 100"
  } else {
    pass "channels between partitions at most [format %.1f $widest] um"
  }

  # Channels 0 to 15 at the foot of the feed channel, Metal2 and Metal4
  set feed_right [lindex $bottom_row 0 0]
  set layers {}
  set stray 0
  foreach bterm [$block getBTerms] {
    set channel [channel_of [$bterm getName]]
    if {$channel < 0 || $channel > 15 || [llength [$bterm getBPins]] == 0} {
      continue
    }
    lassign [pin_box $bterm] x0 y0 x1 y1 layer
    dict incr layers $layer
    if {$x1 > $feed_right} {
      incr stray
    }
  }
  if {$stray > 0 || [lsort [dict keys $layers]] ne {Metal2 Metal4}} {
    fail "channels 0 to 15: $stray pins outside the feed channel, layers [dict keys $layers]"
  } else {
    pass "channels 0 to 15 in the feed channel on Metal2 ([dict get $layers Metal2]) and Metal4 ([dict get $layers Metal4])"
  }

  # Hit link on the notch's vertical edge, APB, frame sync and scan on the left
  set misplaced 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
      continue
    }
    lassign [pin_box $bterm] x0 y0 x1 y1
    if {[regexp {^hit_} $name]} {
      if {abs($x1 - $notch_x) > 1.0 || $y0 < $notch_y} {
        fail "$name not on the notch's vertical edge"
        incr misplaced
      }
    } elseif {[regexp {^(apb_|frame_sync|pclk|presetn|core_rst_n|scan_|test_mode)} $name]} {
      if {abs($x0 - $die_x0) > 0.01} {
        fail "$name not on the left edge"
        incr misplaced
      }
    } elseif {$name eq "core_clk"} {
      if {abs($y1 - $notch_y) > 1.0 || $x0 < $notch_x} {
        fail "core_clk not on the notch's horizontal edge"
        incr misplaced
      }
    }
  }
  if {$misplaced == 0} {
    pass "hit link on the notch edge, core_clk at the inner corner, APB and test ports on the left edge"
  }
}

# --------------------------------------------------------------------------
# Utilization after placement, reported
# --------------------------------------------------------------------------

note "utilization after placement [format %.1f [utilization $block]]% of the area outside macros and halos"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Follows each chain from its scan_in port through SCD and Q to scan_out.
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
      continue
    }
    lappend flops $inst
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" && ![[$inst getMaster] isBlock]} {
    fail "[$inst getName] is a flip-flop without scan"
  }
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# The chain's next SCD pin, or scan_out port, behind any buffers, delay
# cells and inverter pairs that the flow has added. Timing repair after the
# tree can put an inverter pair between a flop and the next one's SCD, so a
# sink counts only behind an even number of inverters.
proc chain_sinks {net depth {inverted 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      if {!$inverted} {
        lappend sinks [list flop [$iterm getInst]]
      }
    } elseif {$depth > 0 && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set parity [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$out getNet] [expr {$depth - 1}] $parity]
        }
      }
    }
  }
  if {!$inverted} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out} [$bterm getName]]} {
        lappend sinks [list port $bterm]
      }
    }
  }
  return $sinks
}

set chained  0
set expected $::env(CHECK_CHAINS)
set found    0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set visited [dict create]
  set reached_out 0
  while {$net ne "NULL"} {
    set sinks [chain_sinks $net 8]
    if {[llength $sinks] != 1} {
      break
    }
    lassign [lindex $sinks 0] kind next
    if {$kind eq "port"} {
      set reached_out 1
      break
    }
    if {[dict exists $visited [$next getName]]} {
      fail "chain $index loops at [$next getName]"
      break
    }
    dict set visited [$next getName] 1
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$length > 0} {
    incr found
    incr chained $length
    if {!$reached_out} {
      fail "chain $index does not reach a scan_out port"
    }
  }
}
if {$found != $expected} {
  fail "$found scan chains found, $expected expected"
} else {
  pass "$found scan chains holding $chained of [llength $flops] scan flip-flops"
}
if {$chained != [llength $flops]} {
  fail "[expr {[llength $flops] - $chained}] scan flip-flops on no chain"
}
note "$spare_flops spare flip-flops, on no chain by plan"

puts "$failures failures"
if {$failures > 0} {
  exit 1
}
