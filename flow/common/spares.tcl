# ==========================================================================
# spares.tcl
# Spare-cell clusters on a fixed grid
# ==========================================================================

# Runs after the first full global placement, whose registers set where
# clusters are needed. Every cell is FIXED (FIRM in the database). Tie nets
# and every cell but the flip-flops are marked do-not-touch once wired; the
# flip-flops only after the tree is built (spares_hold.tcl), since the tree
# builder cannot reconnect a do-not-touch sink.
#
# Settings: HB_SPARE_REACH (um) that every register must lie within,
# HB_SPARE_MARGIN (um) kept from it for the registers' later moves, and
# HB_SPARE_CLOCK, the clock port of the spare flip-flops.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc spare_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set reach      [expr {round([spare_setting HB_SPARE_REACH 150] * $dbu)}]
set margin     [expr {round([spare_setting HB_SPARE_MARGIN 15] * $dbu)}]
set pitch      [expr {$reach - $margin}]
set clock_port [spare_setting HB_SPARE_CLOCK core_clk]
source flow/common/spare_cells.tcl
set tie_fanout $spare_tie_fanout
set cells $spare_cells
set tie_master [$db findMaster sg13g2_tielo]

# --------------------------------------------------------------------------
# Cluster contents: two rows, flip-flops and the mux on the first
# --------------------------------------------------------------------------

set members {}
set inputs 0
foreach {master_name count} $cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares.tcl: no master $master_name"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend members [list [spare_kind $master_name]_$i $master]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
        incr inputs
      }
    }
  }
}
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
for {set i 0} {$i < $ties} {incr i} {
  lappend members [list tie_$i $tie_master]
}

# Split into two rows of nearly equal width, keeping the list's order
set total 0
foreach member $members {
  incr total [[lindex $member 1] getWidth]
}
set rows_of_members [list {} {}]
set filled 0
foreach member $members {
  set width [[lindex $member 1] getWidth]
  set row [expr {$filled + $width / 2 <= $total / 2 ? 0 : 1}]
  lset rows_of_members $row [concat [lindex $rows_of_members $row] [list $member]]
  incr filled $width
}
set span 0
foreach row_members $rows_of_members {
  set width 0
  foreach member $row_members {
    incr width [[lindex $member 1] getWidth]
  }
  set span [expr {max($span, $width)}]
}

# --------------------------------------------------------------------------
# Row levels and their free spans
# --------------------------------------------------------------------------

# Rectangles where no spare may stand
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM COVER LOCKED}} continue
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set rect [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  lappend blocked $rect
}

# Intervals of [x0 x1] minus the rectangles that overlap [y0 y1]
proc spare_free {x0 x1 y0 y1 rects} {
  set cuts {}
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    if {$ry1 <= $y0 || $ry0 >= $y1 || $rx1 <= $x0 || $rx0 >= $x1} continue
    lappend cuts [list [expr {max($rx0, $x0)}] [expr {min($rx1, $x1)}]]
  }
  set free {}
  set at $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    if {$c0 > $at} {
      lappend free [list $at $c0]
    }
    set at [expr {max($at, $c1)}]
  }
  if {$at < $x1} {
    lappend free [list $at $x1]
  }
  return $free
}

# A level is every row piece at one y, since macros cut the top's rows
set x_origin [[$block getCoreArea] xMin]
set site ""
set by_level [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [[$row getSite] getWidth]
  if {$site eq ""} {
    set site $width
    set x_origin [$box xMin]
  }
  if {$width != $site || ([$box xMin] - $x_origin) % $site != 0} {
    error "spares.tcl: row [$row getName] is off the site grid"
  }
  dict lappend by_level [$box yMin] [list [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
set levels {}
foreach y0 [lsort -integer [dict keys $by_level]] {
  set pieces [dict get $by_level $y0]
  lassign [lindex $pieces 0] y1 - - orient
  set free {}
  foreach piece $pieces {
    lassign $piece piece_y1 x0 x1 piece_orient
    if {$piece_y1 != $y1 || $piece_orient ne $orient} {
      error "spares.tcl: rows at y $y0 differ in height or orientation"
    }
    lappend free {*}[spare_free $x0 $x1 $y0 $y1 $blocked]
  }
  lappend levels [list $y0 $y1 $orient [lsort -integer -index 0 $free]]
}
set level_count [llength $levels]

# --------------------------------------------------------------------------
# Registers to reach
# --------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set register_count [llength $registers]
if {$register_count == 0} {
  error "spares.tcl: no registers placed"
}

# --------------------------------------------------------------------------
# Cluster sites
# --------------------------------------------------------------------------

# Each cluster: {level x} of its lower row and left edge. Its box spans two
# levels and $span. The flow sources this file inside a procedure, so the
# procedures below reach the script's variables through upvar.
set clusters {}

proc spare_box {cluster} {
  foreach name {levels span} {
    upvar 1 $name $name
  }
  lassign $cluster k x
  return [list $x [lindex $levels $k 0] [expr {$x + $span}] [lindex $levels [expr {$k + 1}] 1]]
}

# The nearest free two-level span to a point, or {} if none within $limit
proc spare_site {tx ty limit} {
  foreach name {levels level_count clusters span site x_origin} {
    upvar 1 $name $name
  }
  set best {}
  set best_distance $limit
  for {set k 0} {$k < $level_count - 1} {incr k} {
    lassign [lindex $levels $k] ya yab - lower
    lassign [lindex $levels [expr {$k + 1}]] yba yb - upper
    if {$yba != $yab} continue
    set dy [expr {abs(($ya + $yb) / 2 - $ty)}]
    if {$dy >= $best_distance} continue
    foreach a $lower {
      foreach b $upper {
        set lo [expr {max([lindex $a 0], [lindex $b 0])}]
        set hi [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$hi - $lo < $span} continue

        # Less the spans of clusters already on either level
        set pieces [list [list $lo $hi]]
        foreach cluster $clusters {
          lassign $cluster ck cx
          if {$ck < $k - 1 || $ck > $k + 1} continue
          set next {}
          foreach piece $pieces {
            lassign $piece p0 p1
            set c1 [expr {$cx + $span}]
            if {$c1 <= $p0 || $cx >= $p1} {
              lappend next $piece
              continue
            }
            if {$cx > $p0} { lappend next [list $p0 $cx] }
            if {$c1 < $p1} { lappend next [list $c1 $p1] }
          }
          set pieces $next
        }
        foreach piece $pieces {
          lassign $piece p0 p1
          set first [expr {$x_origin + (($p0 - $x_origin + $site - 1) / $site) * $site}]
          set last  [expr {$x_origin + (($p1 - $span - $x_origin) / $site) * $site}]
          if {$last < $first} continue
          set x [expr {$x_origin + round(double($tx - $span / 2 - $x_origin) / $site) * $site}]
          set x [expr {min(max($x, $first), $last)}]
          set distance [expr {$dy + abs($x + $span / 2 - $tx)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $k $x]
          }
        }
      }
    }
  }
  return $best
}

# Registers that a cluster reaches within the pitch, by index
proc spare_reached {cluster} {
  foreach name {registers pitch levels span} {
    upvar 1 $name $name
  }
  lassign [spare_box $cluster] x0 y0 x1 y1
  set reached {}
  set index 0
  foreach register $registers {
    lassign $register x y
    if {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1) <= $pitch} {
      lappend reached $index
    }
    incr index
  }
  return $reached
}

set covers [lrepeat $register_count 0]
set reach_lists {}
proc spare_add {cluster} {
  foreach name {clusters covers reach_lists registers pitch levels span} {
    upvar 1 $name $name
  }
  set reached [spare_reached $cluster]
  foreach index $reached {
    lset covers $index [expr {[lindex $covers $index] + 1}]
  }
  lappend clusters $cluster
  lappend reach_lists $reached
}

# Diamond lattice, every second point of a grid left out. A cluster's box
# reaches a diamond stretched by half the box, which holds the rhombus of
# half-diagonals pitch + span / 2 and pitch, and such rhombi tile the plane
# on this lattice. Each point takes the nearest free span within half a
# pitch; 5 um of the pitch is kept for that step.
set core [$block getCoreArea]
set step_y [expr {$pitch - round(5 * $dbu)}]
set step_x [expr {$step_y + $span / 2}]
set half [expr {$step_y / 2}]
set j 0
for {set y [expr {[$core yMin] + $half}]} {$y < [$core yMax]} {incr y $step_y} {
  set i 0
  for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax]} {incr x $step_x} {
    if {($i + $j) % 2 == 0} {
      set found [spare_site $x $y $half]
      if {$found ne ""} {
        spare_add $found
      }
    }
    incr i
  }
  incr j
}
set lattice [llength $clusters]

# Registers still out of reach: of the free spans nearest to them (every
# fourth taken as a candidate), the one that reaches most is added, until
# none is left
while 1 {
  set missed {}
  set index 0
  foreach register $registers {
    if {[lindex $covers $index] == 0} {
      lappend missed $index
    }
    incr index
  }
  if {![llength $missed]} break
  set best {}
  set best_count 0
  set candidates [list [lindex $missed 0]]
  for {set m 4} {$m < [llength $missed]} {incr m 4} {
    lappend candidates [lindex $missed $m]
  }
  foreach index $candidates {
    lassign [lindex $registers $index] x y
    set found [spare_site $x $y $pitch]
    if {$found eq ""} continue
    set count 0
    foreach reached [spare_reached $found] {
      if {[lindex $covers $reached] == 0} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $found
      set best_count $count
    }
  }
  if {$best eq ""} {
    lassign [lindex $registers [lindex $missed 0]] x y
    error "spares.tcl: no span for a cluster within reach of the register at\
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  spare_add $best
}
set added [expr {[llength $clusters] - $lattice}]

# Clusters that no register needs, last placed first
set dropped 0
for {set i [expr {[llength $clusters] - 1}]} {$i >= 0} {incr i -1} {
  set needed 0
  foreach index [lindex $reach_lists $i] {
    if {[lindex $covers $index] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} continue
  foreach index [lindex $reach_lists $i] {
    lset covers $index [expr {[lindex $covers $index] - 1}]
  }
  set clusters [lreplace $clusters $i $i]
  set reach_lists [lreplace $reach_lists $i $i]
  incr dropped
}

# Lower levels first, then left to right, so that names follow the die
set clusters [lsort -integer -index 1 $clusters]
set clusters [lsort -integer -index 0 $clusters]

# --------------------------------------------------------------------------
# Cells, ties and clock
# --------------------------------------------------------------------------

set clock_term [$block findBTerm $clock_port]
if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
  error "spares.tcl: no net on clock port $clock_port"
}
set clock_net [$clock_term getNet]

set index 0
set area 0
set cell_count 0
foreach cluster $clusters {
  lassign $cluster k x
  set prefix [format "spare_%02d_" $index]
  set made {}
  for {set row 0} {$row < 2} {incr row} {
    lassign [lindex $levels [expr {$k + $row}]] y0 y1 orient
    set at $x
    foreach member [lindex $rows_of_members $row] {
      lassign $member name master
      set inst [odb::dbInst_create $block $master $prefix$name]
      $inst setOrient $orient
      $inst setLocation $at $y0

      # FIRM, which DEF writes as FIXED and no step moves
      $inst setPlacementStatus FIRM
      incr at [$master getWidth]
      dict set made $name $inst
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
      incr cell_count
    }
  }

  # Tie nets, each from one tie-low cell of the cluster
  set tie_nets {}
  for {set t 0} {$t < $ties} {incr t} {
    set net [odb::dbNet_create $block ${prefix}low_$t]
    [[dict get $made tie_$t] findITerm L_LO] connect $net
    lappend tie_nets $net
  }

  # The clock pin's type is CLOCK, so it is matched by name first
  set loads 0
  dict for {name inst} $made {
    if {[string match tie_* $name]} continue
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq "CLK"} {
        $term connect $clock_net
        continue
      }
      if {[$mterm getSigType] ne "SIGNAL"} continue
      $term connect [lindex $tie_nets [expr {$loads / $tie_fanout}]]
      incr loads
    }
  }

  # Held once wired: nets first, then every cell but the flip-flops
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  dict for {name inst} $made {
    if {![string match dff* $name]} {
      $inst setDoNotTouch 1
    }
  }
  incr index
}
global_connect

puts [format "spares.tcl: %d clusters (%d on the lattice, %d added for reach, %d dropped),\
  %d cells, %.0f um2, span %.2f um on two rows, %d registers within %.0f um" [llength $clusters] \
  $lattice $added $dropped $cell_count [expr {$area / $dbu / $dbu}] [expr {$span / double($dbu)}] \
  $register_count [expr {$pitch / double($dbu)}]]
