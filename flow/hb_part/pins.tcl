# ==========================================================================
# pins.tcl
# Partition pins: edge ports below, the rest top right
# ==========================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set track 0.48
set pin_size {0.20 1.00}

proc snap_to_track {x track} {
  expr {round($x / $track) * $track}
}

# --------------------------------------------------------------------------
# Edge ports on the bottom edge
# --------------------------------------------------------------------------

# Channel c takes one slot, channel 0 on the left, with edge_valid[c] first
# and then edge_data[20c] to edge_data[20c+19].
set channels 16
set edge_margin 10.0
set slot [expr {($die_width - 2 * $edge_margin) / $channels}]
set edge_pitch [expr {7 * $track}]
set group_width [expr {20 * $edge_pitch}]

for {set c 0} {$c < $channels} {incr c} {
  set names [list "edge_valid\[$c\]"]
  for {set bit 0} {$bit < 20} {incr bit} {
    lappend names "edge_data\[[expr {20 * $c + $bit}]\]"
  }
  set start [expr {$edge_margin + $c * $slot + ($slot - $group_width) / 2}]
  set index 0
  foreach name $names {
    set x [snap_to_track [expr {$start + $index * $edge_pitch}] $track]
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

# --------------------------------------------------------------------------
# Other ports on the top edge, right third
# --------------------------------------------------------------------------

# Grouped by interface from the left, with the clock in the middle
set top_groups {
  {scan_en test_mode scan_in* scan_out*}
  {core_rst_n time_sync}
  {cfg_valid cfg_write cfg_addr* cfg_ready}
  {core_clk}
  {cfg_wdata* cfg_rdata*}
  {sort_valid sort_ready sort_lost sort_time* sort_data*}
}

set top_names {}
foreach group $top_groups {
  foreach pattern $group {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
    lappend top_names {*}[lsort -dictionary $found]
  }
}

set top_pitch [expr {5 * $track}]
set top_start [expr {$die_width * 2.0 / 3.0 + $edge_margin}]
set top_end [expr {$top_start + ([llength $top_names] - 1) * $top_pitch}]
if {$top_end > $die_width - $edge_margin} {
  error "pins.tcl: [llength $top_names] top pins do not fit in the right third"
}

set index 0
foreach name $top_names {
  set x [snap_to_track [expr {$top_start + $index * $top_pitch}] $track]
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_height] -pin_size $pin_size -force_to_die_boundary
  incr index
}

# --------------------------------------------------------------------------
# Every port placed
# --------------------------------------------------------------------------

set missing {}
foreach term [$block getBTerms] {
  set placed 0
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend missing [$term getName]
  }
}
if {[llength $missing]} {
  error "pins.tcl: no place for [join $missing {, }]"
}
puts "pins.tcl: [expr {$channels * 21}] edge pins on the bottom edge, [llength $top_names] on the top edge"
