# ==========================================================================
# place.tcl
# ECO timing repair and legal placement of new cells
# ==========================================================================
# ECO_OUT holds eco_1_netlist.odb, removed.txt and freed.txt from
# netlist.tcl, and gets eco_2_place.odb. ECO_SLOW_LIBS, ECO_FAST_LIBS,
# ECO_SDC and PLATFORM_DIR time the repair.

set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_OUT)/eco_1_netlist.odb
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Only the new cones may change: every other cell and net is held, so that
# repair sizes and buffers the new cells alone.
set held_cells {}
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
  if {![string match eco_* [$inst getName]]} {
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![string match eco_net_* [$net getName]]} {
    lappend held_nets $net
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# --------------------------------------------------------------------------
# Room
# --------------------------------------------------------------------------

# Spans of fill cells and of swept cells in each row
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || ![dict exists $existing [$inst getName]]} {
    lappend new_cells $inst
  }
}

set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [list $x [[$row getSite] getWidth] [$row getOrient]]
}
set spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set channel [open $::env(ECO_OUT)/freed.txt r]
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq ""} continue
  lassign [split $line "\t"] x0 y x1
  dict lappend spans $y [list $x0 $x1]
}
close $channel

set free [dict create]
dict for {y list} $spans {
  set merged {}
  foreach span [lsort -integer -index 0 $list] {
    lassign $span x0 x1
    if {[llength $merged] && [lindex $merged end 1] >= $x0} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  dict set free $y $merged
}
set row_ys [lsort -integer [dict keys $free]]

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Nearest span that holds the cell, on the sites of its row
proc take_room {width target_x target_y} {
  set best ""
  set best_cost ""
  foreach y $::row_ys {
    set dy [expr {abs($y - $target_y)}]
    if {$best_cost ne "" && $dy >= $best_cost} continue
    lassign [dict get $::rows $y] origin site
    set index 0
    foreach span [dict get $::free $y] {
      lassign $span x0 x1
      set x [expr {max($x0, min($x1 - $width, $target_x - $width / 2))}]
      set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      if {$x + $width <= $x1} {
        set cost [expr {$dy + abs($x + $width / 2 - $target_x)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $y $index $x]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "place.tcl: no room for a cell of width $width"
  }
  lassign $best y index x
  lassign [lindex [dict get $::free $y] $index] x0 x1
  set parts {}
  if {$x > $x0} {
    lappend parts [list $x0 $x]
  }
  if {$x + $width < $x1} {
    lappend parts [list [expr {$x + $width}] $x1]
  }
  dict set ::free $y [lreplace [dict get $::free $y] $index $index {*}$parts]
  return [list $x $y]
}

# Wider cells first, each at the centre of its rough place
set placed_boxes [dict create]
set order [lsort -decreasing -integer -index 0 [lmap inst $new_cells {
  list [[$inst getMaster] getWidth] [$inst getName] $inst
}]]
foreach entry $order {
  lassign $entry width name inst
  set box [$inst getBBox]
  set target_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set target_y [$box yMin]
  lassign [take_room $width $target_x $target_y] x y
  $inst setOrient [lindex [dict get $rows $y] 2]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend placed_boxes $y [list $x [expr {$x + $width}]]
}

# Fill cells under a new cell are displaced; the gaps are filled again
# after routing.
set channel [open $::env(ECO_OUT)/removed.txt a]
set displaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  if {![dict exists $placed_boxes [$box yMin]]} continue
  foreach span [dict get $placed_boxes [$box yMin]] {
    lassign $span x0 x1
    if {[$box xMin] < $x1 && [$box xMax] > $x0} {
      puts $channel "fill\t[$inst getName]\t[[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
      incr displaced
      break
    }
  }
}
close $channel

global_connect
check_placement -verbose
puts "place.tcl: [llength $new_cells] new cells placed, $displaced fill cells displaced"

# --------------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------------

set channel [open $::env(ECO_OUT)/added.txt w]
foreach inst $new_cells {
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]"
}
close $channel

# Nets of the new cells join the touched nets, whose wires are redone
set channel [open $::env(ECO_OUT)/touched_nets.txt r]
set touched [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set touched $name 1
}
close $channel
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set channel [open $::env(ECO_OUT)/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel

write_db $::env(ECO_OUT)/eco_2_place.odb
