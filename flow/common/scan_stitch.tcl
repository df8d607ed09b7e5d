# ==========================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement, at both levels
# ==========================================================================
# Flops are ordered along a serpentine of horizontal bands, each clock on
# chains of its own, and each clock's order is cut into chains of equal
# length. Chain P runs from scan_in[P] to scan_out[P].
#
# A level's settings, from its config.mk:
#   HB_SCAN_PORTS         clock and port list pairs, e.g. "core_clk {16 17}
#                         pclk {19}"; if unset, HB_SCAN_CHAINS chains, ports
#                         0 upwards, are shared out among the clocks by
#                         their flop count
#   HB_SCAN_PORT_BUFFERS  "free" (default) or "kept": kept port buffers are
#                         marked do-not-touch, so that repair keeps them
#   HB_SCAN_OUT_BUFFER    "flop" (default): the scan_out buffer stands at the
#                         chain's last flop; "port": beside the port
#
# A synchronizer's first stage (an instance named *_sync.meta) is always
# followed by its own second stage, so that no chain reads or ends on it.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {int(40.0 * $dbu)}]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The flow sources this inside a procedure: what procedures share is global
set ::hb_scan_port_buffers [setting HB_SCAN_PORT_BUFFERS free]
set out_buffer [setting HB_SCAN_OUT_BUFFER flop]
if {$::hb_scan_port_buffers ni {free kept}} {
  error "scan_stitch.tcl: HB_SCAN_PORT_BUFFERS is '$::hb_scan_port_buffers', not free or kept"
}
if {$out_buffer ni {flop port}} {
  error "scan_stitch.tcl: HB_SCAN_OUT_BUFFER is '$out_buffer', not flop or port"
}

# --------------------------------------------------------------------------
# Scan flops by clock, and synchronizer pairs
# --------------------------------------------------------------------------

set flops_by_clock [dict create]
set followers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue

  # Spare flip-flops keep their scan pins tied and join no chain
  if {[string match spare_* [$inst getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan_stitch.tcl: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]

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
set clock_names [lsort [dict keys $flops_by_clock]]

# --------------------------------------------------------------------------
# Ports of each clock
# --------------------------------------------------------------------------

if {[info exists ::env(HB_SCAN_PORTS)] && $::env(HB_SCAN_PORTS) ne ""} {
  set chain_ports $::env(HB_SCAN_PORTS)
  foreach name $clock_names {
    if {![dict exists $chain_ports $name]} {
      error "scan_stitch.tcl: clock $name has scan flops and no chain"
    }
  }
} else {
  # Chains are shared out among the clocks by their flop count
  set chain_count $::env(HB_SCAN_CHAINS)
  if {[llength $clock_names] > $chain_count} {
    error "scan_stitch.tcl: [llength $clock_names] clocks for $chain_count chains"
  }
  set total 0
  dict for {name flops} $flops_by_clock {
    incr total [llength $flops]
  }
  set chain_ports [dict create]
  set next_port 0
  set left_chains $chain_count
  set left_clocks [llength $clock_names]
  foreach name $clock_names {
    set count [llength [dict get $flops_by_clock $name]]
    incr left_clocks -1
    set share [expr {max(1, min($left_chains - $left_clocks, round($chain_count * $count / double($total))))}]
    if {$left_clocks == 0} {
      set share $left_chains
    }
    incr left_chains -$share
    set ports {}
    for {set k 0} {$k < $share} {incr k} {
      lappend ports $next_port
      incr next_port
    }
    dict set chain_ports $name $ports
  }
}

# --------------------------------------------------------------------------
# Order along horizontal bands, cut into chains
# --------------------------------------------------------------------------

set chains [list]
foreach clock $clock_names {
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
    if {$end < $start} {
      error "scan_stitch.tcl: scan_in\[$port\] gets no flop on $clock"
    }
    lappend chains [list $port $clock [lrange $order $start $end]]
    set start [expr {$end + 1}]
  }
}

# --------------------------------------------------------------------------
# Port nets, through the port buffers
# --------------------------------------------------------------------------

# A point the given distance inside the die from a pin, on the die edge
# that the pin lies on
proc inside_pin {box distance} {
  set die [[ord::get_db_block] getDieArea]
  set gaps [list \
    left   [expr {[$box xMin] - [$die xMin]}] \
    right  [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] \
    top    [expr {[$die yMax] - [$box yMax]}]]
  set edge left
  set gap [dict get $gaps left]
  foreach {name value} $gaps {
    if {$value < $gap} {
      set edge $name
      set gap $value
    }
  }
  switch $edge {
    left   { return [list [expr {[$box xMax] + $distance}] [$box yMin]] }
    right  { return [list [expr {[$box xMin] - $distance}] [$box yMin]] }
    bottom { return [list [$box xMin] [expr {[$box yMax] + $distance}]] }
    top    { return [list [$box xMin] [expr {[$box yMin] - $distance}]] }
  }
}

proc keep_buffer {buffer} {
  if {$::hb_scan_port_buffers eq "kept"} {
    $buffer setDoNotTouch 1
  }
}

# The RTL reads no scan input, so the port buffers skipped them. Such an
# input gets its own net and buffer here, 10 um inside its pin. Repair
# after the tree once removed one at the top, since func times no path
# through it, and left the port driving a flop: there they are kept.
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
  $buffer setLocation {*}[inside_pin $box [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]]
  $buffer setPlacementStatus PLACED
  keep_buffer $buffer
  return $out
}

# The RTL ties each scan output low. The tie cell goes, and the chain's
# last flop drives the net that reaches the port, behind any port buffer.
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

  # The last flop keeps its own readers, and a buffer carries it to the
  # port. At the top, placed at the flop, the buffer drove the whole wire
  # to the port (350 fF, over the 300 fF limit), and repair may not touch
  # it: there it stands 2 um inside the port.
  set last [lindex $flops end]
  set out_net [output_net "scan_out\[$port\]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$port"]
  [$buffer findITerm A] connect [[$last findITerm Q] getNet]
  [$buffer findITerm X] connect $out_net
  if {$out_buffer eq "port"} {
    set pin_box [[lindex [[$block findBTerm "scan_out\[$port\]"] getBPins] 0] getBBox]
    $buffer setLocation {*}[inside_pin $pin_box [expr {2 * $dbu}]]
  } else {
    $buffer setLocation {*}[$last getLocation]
  }
  $buffer setPlacementStatus PLACED
  keep_buffer $buffer
  puts "scan_stitch.tcl: scan_in\[$port\] to scan_out\[$port\], [llength $flops] flops on $clock, last [$last getName]"
}

global_connect
