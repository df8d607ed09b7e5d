# ==========================================================================
# pins.tcl
# Port placement of the top
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every pin lies inside the die with one end on its edge
set pin_length 1.0
set pin_width  0.2

# Beyond the notch edges lies no die, which the router takes as an
# obstruction. A pin that ends on such an edge shorts to it, so the notch
# pins stop one Metal3 and Metal4 spacing short of the outline.
set notch_gap 0.24

# --------------------------------------------------------------------------
# Edge ports under the bottom row
# --------------------------------------------------------------------------

# Channel c of partition c/16 is placed straight under the partition's own
# pin, on the same layer, so that it reaches it by one vertical wire.
for {set channel 16} {$channel < 64} {incr channel} {
  set inst  [$block findInst u_part[expr {$channel / 16}]]
  set local [expr {$channel % 16}]
  set names [list "edge_valid\[$channel\]" "edge_valid\[$local\]"]
  for {set bit 0} {$bit < 20} {incr bit} {
    lappend names "edge_data\[[expr {20 * $channel + $bit}]\]" "edge_data\[[expr {20 * $local + $bit}]\]"
  }
  foreach {port part_pin} $names {
    set box   [[$inst findITerm $part_pin] getBBox]
    set layer ""
    foreach mpin [[[$inst findITerm $part_pin] getMTerm] getMPins] {
      set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer $layer -location [list $x [expr {$pin_length / 2}]] \
      -pin_size [list $pin_width $pin_length]
  }
}

# --------------------------------------------------------------------------
# Edge ports at the foot of the feed channel
# --------------------------------------------------------------------------

# The 336 ports of channels 0 to 15 share 150 um, closer than one layer's
# track pitch, so they alternate between Metal2 and Metal4 in channel order.
set feed_left  2.4
set feed_right 147.36
set feed_ports [list]
for {set channel 0} {$channel < 16} {incr channel} {
  lappend feed_ports "edge_valid\[$channel\]"
  for {set bit 0} {$bit < 20} {incr bit} {
    lappend feed_ports "edge_data\[[expr {20 * $channel + $bit}]\]"
  }
}
set feed_step [expr {($feed_right - $feed_left) / ([llength $feed_ports] - 1)}]
set index 0
foreach port $feed_ports {
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  set x [expr {round(($feed_left + $index * $feed_step) / 0.48) * 0.48}]
  place_pin -pin_name $port -layer $layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length]
  incr index
}

# --------------------------------------------------------------------------
# Left edge at the band
# --------------------------------------------------------------------------

# From the bottom of the band upward: core_clk side first, then pclk and
# the APB port, each group in bit order.
set left_ports [list frame_sync core_rst_n scan_en test_mode]
for {set bit 0} {$bit < 20} {incr bit} {
  lappend left_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend left_ports pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr
for {set bit 0} {$bit < 16} {incr bit} {
  lappend left_ports "apb_paddr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend left_ports "apb_pwdata\[$bit\]" "apb_prdata\[$bit\]"
}

# The pitch is the widest whole number of Metal3 tracks that fits the band
# less 20 tracks at each end.
set band_bottom [expr {[[[$block findInst u_part1] getBBox] yMax] / double($dbu)}]
set band_top    [expr {[[[$block findInst u_part0] getBBox] yMin] / double($dbu)}]
set left_tracks [expr {int(($band_top - $band_bottom - 40 * 0.42) / 0.42 / ([llength $left_ports] - 1))}]
if {$left_tracks < 2} {
  error "pins.tcl: [llength $left_ports] left ports do not fit the band"
}
set left_pitch [expr {$left_tracks * 0.42}]
set y [expr {$band_bottom + 20 * 0.42}]
foreach port $left_ports {
  place_pin -pin_name $port -layer Metal3 -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length $pin_width]
  set y [expr {$y + $left_pitch}]
}

# --------------------------------------------------------------------------
# Hit link and core clock at the notch
# --------------------------------------------------------------------------

set die_box  [$block getDieArea]
set corner_x 0
set corner_y 0
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > 0 && $x < [$die_box xMax] && $y > 0 && $y < [$die_box yMax]} {
    set corner_x [expr {$x / double($dbu)}]
    set corner_y [expr {$y / double($dbu)}]
  }
}

# The link leaves the vertical edge of the notch from the inner corner
# upward, valid first, then the data bits and the ready.
set link_ports [list hit_valid]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend link_ports "hit_data\[$bit\]"
}
lappend link_ports hit_ready

set link_pitch 2.52
set y [expr {$corner_y + 10 * 0.42}]
foreach port $link_ports {
  place_pin -pin_name $port -layer Metal3 -location [list [expr {$corner_x - $notch_gap - $pin_length / 2}] $y] \
    -pin_size [list $pin_length $pin_width]
  set y [expr {$y + $link_pitch}]
}

# The clock enters on the horizontal edge of the notch beside the corner
set clock_x [expr {round(($corner_x + 4.8) / 0.48) * 0.48}]
place_pin -pin_name core_clk -layer Metal4 -location [list $clock_x [expr {$corner_y - $notch_gap - $pin_length / 2}]] \
  -pin_size [list $pin_width $pin_length]
