# ==========================================================================
# scan_stitch.tcl
# Top scan chains stitched by location
# ==========================================================================
# Like the partition's stitching, with two differences: each clock has its
# own fixed scan ports (the partitions' chains take bits 15 to 0), and a
# synchronizer's first stage is always followed by its own second stage, so
# that no chain reads or ends on it.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {int(40.0 * $dbu)}]

set chain_ports [dict create core_clk {16 17 18} pclk {19}]

# --------------------------------------------------------------------------
# Scan flops by clock
# --------------------------------------------------------------------------

set flops_by_clock [dict create]
set followers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan_stitch.tcl: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  if {![dict exists $chain_ports $clock]} {
    error "scan_stitch.tcl: [$inst getName] is on $clock, which has no chain"
  }

  # First stage of hb_sync or hb_reset_sync: its Q reaches exactly one
  # register, the second stage, which is taken off the location order.
  if {[regexp {_sync\.meta\$} [$inst getName]]} {
    set second ""
    foreach term [[[$inst findITerm Q] getNet] getITerms] {
      if {[$term getInst] eq $inst || [$term getInst] eq $second} continue
      if {$second ne "" || ![$term isInputSignal]} {
        error "scan_stitch.tcl: [$inst getName] feeds more than its second stage"
      }
      set second [$term getInst]
    }
    if {$second eq ""} {
      error "scan_stitch.tcl: [$inst getName] has no second stage"
    }
    dict set followers $inst $second
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock $clock [list $inst $x $y]
}

set second_stages [dict values $followers]

# --------------------------------------------------------------------------
# Order along horizontal bands, cut into chains
# --------------------------------------------------------------------------

set chains [list]
foreach clock [lsort [dict keys $flops_by_clock]] {
  set ordered [lsort -command {apply {{a b} {
    upvar 1 band band
    set band_a [expr {[lindex $a 2] / $band}]
    set band_b [expr {[lindex $b 2] / $band}]
    if {$band_a != $band_b} { return [expr {$band_a - $band_b}] }
    set sign [expr {$band_a % 2 ? -1 : 1}]
    return [expr {$sign * ([lindex $a 1] - [lindex $b 1])}]
  }}} [dict get $flops_by_clock $clock]]

  set order [list]
  foreach item $ordered {
    set inst [lindex $item 0]
    if {$inst in $second_stages} continue
    lappend order $inst
    if {[dict exists $followers $inst]} {
      lappend order [dict get $followers $inst]
    }
  }

  # A cut never falls between a first stage and its second stage
  set ports [dict get $chain_ports $clock]
  set length [expr {int(ceil([llength $order] / double([llength $ports])))}]
  set start 0
  foreach port $ports {
    set end [expr {min($start + $length, [llength $order]) - 1}]
    if {[dict exists $followers [lindex $order $end]]} {
      incr end
    }
    lappend chains [list $port $clock [lrange $order $start $end]]
    set start [expr {$end + 1}]
  }
}

# --------------------------------------------------------------------------
# Port nets, through the port buffers
# --------------------------------------------------------------------------

# The RTL reads none of these scan inputs, so they get a net and a buffer
# beside the pin here. Repair after the tree once removed one of them,
# since func times no path through it, and left the port driving a flop.
# The port buffers are therefore kept from repair.
proc input_net {port_name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port_name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $term connect $net
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_[regsub -all {\D} $port_name {}]"]
  set out [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  set box [[lindex [$term getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMax] + 10 * [[ord::get_db_tech] getDbUnitsPerMicron]}] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $out
}

# The RTL ties these scan outputs low. The tie cell goes, and the chain's
# last flop drives the net that reaches the port.
proc output_net {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[string match sg13g2_tie* $master]} {
      odb::dbInst_destroy $inst
      return $net
    }
    error "scan_stitch.tcl: $port_name is driven by [$inst getName] ($master)"
  }
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

foreach chain $chains {
  lassign $chain port clock flops
  set previous [input_net "scan_in\[$port\]"]
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $q connect $net
    }
    set previous [$q getNet]
  }

  # The last flop keeps its own readers, and a buffer beside the port
  # carries it out. Placed at the flop, the buffer drove the whole wire to
  # the port (350 fF, over the 300 fF limit), and repair may not touch it.
  set last [lindex $flops end]
  set out_net [output_net "scan_out\[$port\]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$port"]
  [$buffer findITerm A] connect [[$last findITerm Q] getNet]
  [$buffer findITerm X] connect $out_net
  set pin_box [[lindex [[$block findBTerm "scan_out\[$port\]"] getBPins] 0] getBBox]
  $buffer setLocation [expr {[$pin_box xMax] + 2000}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "scan_stitch.tcl: scan_in\[$port\] to scan_out\[$port\], [llength $flops] flops on $clock, last [$last getName]"
}

global_connect
