# ==========================================================================
# cts.tcl
# Memory clocks onto the tree, then repair
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/common/spares_hold.tcl

# --------------------------------------------------------------------------
# Memory clock pins on register leaves
# --------------------------------------------------------------------------

# The SRAMs' clock pins were taken off core_clk before the tree. Each SRAM
# joins the nearest core_clk leaf that drives registers and has room under
# the fanout limit of 8, so that it is clocked with the registers around it.
# The pclk tree also has leaves in the band, so a leaf's clock is checked.
# Clock gates are sequential cells too, and the tree reaches them early, so
# a leaf qualifies only if it drives flip-flops alone, and only if no clock
# gate lies above it.
source flow/common/ungated.tcl
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver   ""
  set sinks    0
  set register ""
  set flops    1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
      continue
    }
    incr sinks
    set master [[$term getInst] getMaster]
    if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
      set flops 0
    } elseif {$register eq ""} {
      set register $term
    }
  }
  if {$driver eq "" || !$flops || $register eq "" || $sinks >= 8 || ![hb_ungated_net $net]} continue
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set clocks [get_property [get_pins [[$register getInst] getName]/[[$register getMTerm] getName]] clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} continue
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $x $y $sinks [$driver getInst]]
}

# Each SRAM's two clock pins lie a few microns apart. A buffer beside them
# takes them from the leaf, since a leaf wire of a few hundred microns to
# the pins' load gave them 310 ps of slew at slow.
set hung 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
  set pins {}
  set pin_x 0
  set pin_y 0
  foreach pin_name {A_CLK B_CLK} {
    set term [$inst findITerm $pin_name]
    if {[$term getNet] ne "NULL"} continue
    lassign [$term getAvgXY] found x y
    lappend pins $term
    set pin_x [expr {$pin_x + $x / 2}]
    set pin_y [expr {$pin_y + $y / 2}]
  }
  if {[llength $pins] != 2} {
    error "cts.tcl: [$inst getName] has [llength $pins] free clock pins, 2 expected"
  }

  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] net x y sinks
    if {$sinks >= 8} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "cts.tcl: no core_clk leaf with room for [$inst getName]"
  }
  lassign [lindex $leaves $best] net x y sinks driver
  set load_pins {}
  foreach term $pins {
    $term connect $net
    lappend load_pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
  }
  set location [list [expr {$pin_x / double($dbu)}] [expr {($pin_y / double($dbu)) - 12.0}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins -location $location \
    -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock
  lset leaves $best 3 [expr {$sinks + 1}]
  incr hung 2
  puts "cts.tcl: [$inst getName] clock pins on [$net getName] through a buffer,\
    [format %.1f [expr {$best_distance / double($dbu)}]] um from the leaf driver"

  # Where no leaf with room lies near, the leaf's wire grows by hundreds of
  # microns: a sg13g2_buf_1 leaf driver 351 um from the new buffer gave
  # 228 ps of clock slew at the typical corner (limit 150 ps). A leaf
  # joined from over 100 um away gets a sg13g2_buf_4 driver.
  set driver_cell [[$driver getMaster] getName]
  if {$best_distance > 100 * $dbu && $driver_cell in {sg13g2_buf_1 sg13g2_buf_2}} {
    $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    puts "cts.tcl: [$driver getName] from $driver_cell to sg13g2_buf_4"
  }
}
if {$hung != 4} {
  error "cts.tcl: $hung memory clock pins put back, 4 expected"
}

# --------------------------------------------------------------------------
# Port budgets and repair
# --------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(HB_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
repair_timing_helper
detailed_placement
check_placement -verbose
