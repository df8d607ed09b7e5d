# ==========================================================================
# spares.tcl
# Spare-cell clusters on a fixed grid
# ==========================================================================

# Runs before the first global placement. Every cell is FIXED (FIRM in the
# database). Tie nets and every cell but the flip-flops are marked
# do-not-touch once wired; the flip-flops only after the tree is built
# (spares_hold.tcl), since the tree builder cannot reconnect a
# do-not-touch sink.
#
# Settings: HB_SPARE_REACH (um) that every register must lie within, and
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
set pitch      $reach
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
# Rows and their free spans
# --------------------------------------------------------------------------

# Rectangles where no spare may stand, and where no register can stand
set no_spare {}
set no_register {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend no_spare $rect
  if {![$blockage isSoft] && ([$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100)} {
    lappend no_register $rect
  }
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
  lappend no_spare $rect
  lappend no_register $rect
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

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] \
    [[$row getSite] getWidth] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_count [llength $rows]
set site [lindex $rows 0 5]
set x_origin [lindex $rows 0 2]

set spare_spans {}
set register_spans {}
foreach row $rows {
  lassign $row y0 y1 x0 x1
  lappend spare_spans [spare_free $x0 $x1 $y0 $y1 $no_spare]
  lappend register_spans [spare_free $x0 $x1 $y0 $y1 $no_register]
}

# --------------------------------------------------------------------------
# Cluster sites
# --------------------------------------------------------------------------

# Each cluster: {row x} of its lower row and left edge. Its box spans two
# rows and $span. The flow sources this file inside a procedure, so the
# procedures below reach the script's variables through upvar.
set clusters {}

proc spare_box {cluster} {
  foreach name {rows span} {
    upvar 1 $name $name
  }
  lassign $cluster r x
  return [list $x [lindex $rows $r 0] [expr {$x + $span}] [lindex $rows [expr {$r + 1}] 1]]
}

# The nearest free two-row span to a point, or {} if none within $limit
proc spare_site {tx ty limit} {
  foreach name {rows row_count spare_spans clusters span site x_origin} {
    upvar 1 $name $name
  }
  set best {}
  set best_distance $limit
  for {set r 0} {$r < $row_count - 1} {incr r} {
    set ya [lindex $rows $r 0]
    set yb [lindex $rows [expr {$r + 1}] 1]
    if {[lindex $rows [expr {$r + 1}] 0] != [lindex $rows $r 1]} continue
    set cy [expr {($ya + $yb) / 2}]
    set dy [expr {abs($cy - $ty)}]
    if {$dy >= $best_distance} continue
    foreach a [lindex $spare_spans $r] {
      foreach b [lindex $spare_spans [expr {$r + 1}]] {
        set lo [expr {max([lindex $a 0], [lindex $b 0])}]
        set hi [expr {min([lindex $a 1], [lindex $b 1])}]
        # Spans taken by clusters already placed on either row
        set pieces [list [list $lo $hi]]
        foreach cluster $clusters {
          lassign $cluster cr cx
          if {$cr < $r - 1 || $cr > $r + 1} continue
          set next {}
          foreach piece $pieces {
            lassign $piece p0 p1
            set c0 $cx
            set c1 [expr {$cx + $span}]
            if {$c1 <= $p0 || $c0 >= $p1} {
              lappend next $piece
              continue
            }
            if {$c0 > $p0} { lappend next [list $p0 $c0] }
            if {$c1 < $p1} { lappend next [list $c1 $p1] }
          }
          set pieces $next
        }
        foreach piece $pieces {
          lassign $piece p0 p1
          # Sites count from the row's origin
          set first [expr {$x_origin + (($p0 - $x_origin + $site - 1) / $site) * $site}]
          set last  [expr {$x_origin + (($p1 - $span - $x_origin) / $site) * $site}]
          if {$last < $first} continue
          set want [expr {$tx - $span / 2}]
          set x [expr {$x_origin + round(double($want - $x_origin) / $site) * $site}]
          set x [expr {min(max($x, $first), $last)}]
          set distance [expr {$dy + abs($x + $span / 2 - $tx)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $r $x]
          }
        }
      }
    }
  }
  return $best
}

# Stretches of register rows out of reach of every cluster but $skip
proc spare_uncovered {skip} {
  foreach name {rows row_count register_spans clusters reach span} {
    upvar 1 $name $name
  }
  set boxes {}
  for {set i 0} {$i < [llength $clusters]} {incr i} {
    if {$i != $skip} {
      lappend boxes [spare_box [lindex $clusters $i]]
    }
  }
  set missed {}
  for {set r 0} {$r < $row_count} {incr r} {
    set y [expr {([lindex $rows $r 0] + [lindex $rows $r 1]) / 2}]
    set reached {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      set dy [expr {$y < $by0 ? $by0 - $y : ($y > $by1 ? $y - $by1 : 0)}]
      if {$dy > $reach} continue
      set slack [expr {$reach - $dy}]
      lappend reached [list [expr {$bx0 - $slack}] [expr {$bx1 + $slack}]]
    }
    set reached [lsort -integer -index 0 $reached]
    foreach free [lindex $register_spans $r] {
      lassign $free f0 f1
      set at $f0
      foreach interval $reached {
        lassign $interval i0 i1
        if {$i1 <= $at} continue
        if {$i0 > $at} break
        set at $i1
      }
      # A stretch that starts uncovered: its first point and length
      if {$at < $f1} {
        set end $f1
        foreach interval $reached {
          lassign $interval i0 i1
          if {$i0 > $at && $i0 < $end} {
            set end $i0
          }
        }
        lappend missed [list $r $at $end $y]
      }
    }
  }
  return $missed
}

# Diamond lattice: points a pitch apart in x and y, every second one left
# out, so that the diamonds of Manhattan radius one pitch around them tile
# the plane. Each point takes the nearest free span within half a pitch.
set core [$block getCoreArea]
set half [expr {$pitch / 2}]
set j 0
for {set y [expr {[$core yMin] + $half}]} {$y < [$core yMax]} {incr y $pitch} {
  set i 0
  for {set x [expr {[$core xMin] + $half}]} {$x < [$core xMax]} {incr x $pitch} {
    if {($i + $j) % 2 == 0} {
      set found [spare_site $x $y $half]
      if {$found ne ""} {
        lappend clusters $found
      }
    }
    incr i
  }
  incr j
}
set lattice [llength $clusters]

# Clusters where register rows are still out of reach
for {set round 0} {$round < 200} {incr round} {
  set missed [spare_uncovered -1]
  if {![llength $missed]} break
  lassign [lindex $missed 0] r x0 x1 y
  set found [spare_site [expr {min($x1, $x0 + $reach / 2)}] $y [expr {2 * $reach}]]
  if {$found eq ""} {
    error "spares.tcl: no span for a cluster near row $r, x [expr {$x0 / double($dbu)}]"
  }
  lappend clusters $found
}
if {[llength [spare_uncovered -1]]} {
  error "spares.tcl: register rows still out of reach after 200 added clusters"
}
set added [expr {[llength $clusters] - $lattice}]

# Clusters that nothing needs, last placed first
set dropped 0
for {set i [expr {[llength $clusters] - 1}]} {$i >= 0} {incr i -1} {
  if {![llength [spare_uncovered $i]]} {
    set clusters [lreplace $clusters $i $i]
    incr dropped
  }
}

# Lower rows first, then left to right, so that names follow the die
set clusters [lsort -integer -index 1 [lsort -integer -index 0 $clusters]]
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
  lassign $cluster r x
  set prefix [format "spare_%02d_" $index]
  set made {}
  for {set k 0} {$k < 2} {incr k} {
    lassign [lindex $rows [expr {$r + $k}]] y0 y1 row_x0 row_x1 orient
    set at $x
    foreach member [lindex $rows_of_members $k] {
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
  set loads 0
  dict for {name inst} $made {
    if {[string match tie_* $name]} continue
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getName] eq "CLK"} {
        $term connect $clock_net
        continue
      }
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

set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin])}]
puts [format "spares.tcl: %d clusters (%d on the lattice, %d added for reach, %d dropped),\
  %d cells, %.0f um2, span %.2f um on two rows" [llength $clusters] $lattice $added $dropped \
  $cell_count [expr {$area / $dbu / $dbu}] [expr {$span / double($dbu)}]]
