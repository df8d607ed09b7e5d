# ==========================================================================
# post_cts.tcl
# Memory clocks onto the tree, port budgets, timing repair
# ==========================================================================

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source flow/common/spares_hold.tcl

# --------------------------------------------------------------------------
# Memory clock pins on register leaves
# --------------------------------------------------------------------------

# Each free memory clock pin joins the nearest leaf net that drives registers
# and still has room under the fanout limit of 8, so that it sees the same
# insertion delay as the registers beside it. Leaves behind a clock gate
# are passed over, since their clock stops.
source flow/common/ungated.tcl
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } else {
      incr sinks
    }
  }
  if {$driver eq "" || $sinks == 0 || $sinks >= 8} continue
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set register_leaf 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] isSequential]} {
      set register_leaf 1
      break
    }
  }
  if {!$register_leaf || ![hb_ungated_net $net]} continue
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $x $y $sinks]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$term getMTerm] getName]]} continue
    if {[$term getNet] ne "NULL"} continue
    lassign [$term getAvgXY] found pin_x pin_y
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $leaves]} {incr i} {
      lassign [lindex $leaves $i] net x y sinks
      if {$sinks >= 8} continue
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "post_cts.tcl: no register leaf with room for [$inst getName]/[[$term getMTerm] getName]"
    }
    lassign [lindex $leaves $best] net x y sinks
    $term connect $net
    lset leaves $best 3 [expr {$sinks + 1}]
    puts "post_cts.tcl: [$inst getName]/[[$term getMTerm] getName] on [$net getName],\
      [format %.1f [expr {$best_distance / double($dbu)}]] um from its driver"
  }
}

# --------------------------------------------------------------------------
# Port budgets and repair
# --------------------------------------------------------------------------

# The budgets count from the mean clock arrival at the registers, which is
# only known once the tree stands, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(HB_SDC_FILE)
set_propagated_clock [all_clocks]

# Sign-off times the short paths into the SRAMs with min RC at the fast
# corner, and read them up to 0.09 ns worse than repair's estimate on the
# global routes, against 0.04 ns for paths between registers in 99 of 100
# (release 2.2's partition layout). Repair keeps HOLD_SLACK_MARGIN in hand at
# every end, and the SRAMs' clock pins (A_CLK, B_CLK) take the hold
# uncertainty HB_SRAM_HOLD_UNCERTAINTY in place of the clock's, so that
# their inputs keep more. The stage's constraints carry it to the repair on
# the global routes; sign-off reads its own constraints.
if {[info exists ::env(HB_SRAM_HOLD_UNCERTAINTY)]} {
  set memory_clocks 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$term getMTerm] getName]]} {
        incr memory_clocks
      }
    }
  }
  set pins [get_pins */?_CLK]
  if {[llength $pins] != $memory_clocks} {
    error "post_cts.tcl: [llength $pins] pins match */?_CLK, the SRAMs have $memory_clocks clock pins"
  }
  set_clock_uncertainty -hold $::env(HB_SRAM_HOLD_UNCERTAINTY) $pins
  puts "post_cts.tcl: hold uncertainty $::env(HB_SRAM_HOLD_UNCERTAINTY) ns at $memory_clocks memory clock pins"
}
estimate_parasitics -placement
report_clock_skew

repair_timing_helper
detailed_placement
check_placement -verbose
