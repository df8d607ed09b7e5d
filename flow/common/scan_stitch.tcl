# ==========================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ==========================================================================
# Flops are ordered along a serpentine of horizontal bands, each clock on
# chains of its own, and the order is cut into chains of equal length.
# Chain k runs from scan_in[k] to scan_out[k].

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(HB_SCAN_CHAINS)
set band [expr {int(40.0 * $dbu)}]

# --------------------------------------------------------------------------
# Scan flops by clock
# --------------------------------------------------------------------------

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan_stitch.tcl: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock [get_name [lindex $clocks 0]] [list $inst $x $y]
}

set clock_names [lsort [dict keys $flops_by_clock]]
if {[llength $clock_names] > $chain_count} {
  error "scan_stitch.tcl: [llength $clock_names] clocks for $chain_count chains"
}

# Chains are shared out among the clocks by their flop count
set total 0
dict for {name flops} $flops_by_clock {
  incr total [llength $flops]
}
set chains {}
set chain_clocks {}
set left_chains $chain_count
set left_clocks [llength $clock_names]
foreach name $clock_names {
  set flops [dict get $flops_by_clock $name]
  incr left_clocks -1
  set share [expr {max(1, min($left_chains - $left_clocks, round($chain_count * [llength $flops] / double($total))))}]
  if {$left_clocks == 0} {
    set share $left_chains
  }
  incr left_chains -$share

  set ordered [lsort -command {apply {{a b} {
    upvar 1 band band
    set band_a [expr {[lindex $a 2] / $band}]
    set band_b [expr {[lindex $b 2] / $band}]
    if {$band_a != $band_b} { return [expr {$band_a - $band_b}] }
    set sign [expr {$band_a % 2 ? -1 : 1}]
    return [expr {$sign * ([lindex $a 1] - [lindex $b 1])}]
  }}} $flops]

  set length [expr {int(ceil([llength $ordered] / double($share)))}]
  for {set k 0} {$k < $share} {incr k} {
    lappend chain_clocks {*}[lrepeat $share $name]
  lappend chains [lmap item [lrange $ordered [expr {$k * $length}] [expr {($k + 1) * $length - 1}]] {lindex $item 0}]
  }
}

# --------------------------------------------------------------------------
# Port nets, through the port buffers
# --------------------------------------------------------------------------

# The RTL reads no scan input, so the port buffers skipped them. Such an
# input gets its own net and buffer here, beside its pin.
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
  $buffer setLocation [$box xMin] [expr {[$box yMin] - 10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  $buffer setPlacementStatus PLACED
  return $out
}

# The RTL ties each scan output low. The tie cell goes, and the last flop
# drives the net that reaches the port, behind any port buffer.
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

set index 0
foreach chain $chains {
  set previous [input_net "scan_in\[$index\]"]
  foreach inst $chain {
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
  set last [lindex $chain end]
  set out_net [output_net "scan_out\[$index\]"]
  set last_q [$last findITerm Q]
  # The last flop's Q keeps its own readers; a buffer carries it to the port
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect [$last_q getNet]
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan_stitch.tcl: chain $index, [llength $chain] flops, clock [lindex $chain_clocks $index]"
  incr index
}

global_connect

if {$index != $chain_count} {
  error "scan_stitch.tcl: $index chains built, $chain_count wanted"
}
