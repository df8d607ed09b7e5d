# ==========================================================================
# pre_grt.tcl
# Routing capacity, Metal5's capacitance and antenna diodes at the inputs
# ==========================================================================

source flow/common/layers.tcl

# The repairs on the global routes read Metal5 at sign-off's capacitance
# where the level sets HB_METAL5_CAPACITANCE (pF/um). The platform's table
# gives Metal5 0.086 fF/um, half of what sign-off extracts.
if {[info exists ::env(HB_METAL5_CAPACITANCE)]} {
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance $::env(HB_METAL5_CAPACITANCE)
  puts "pre_grt.tcl: Metal5 read at $::env(HB_METAL5_CAPACITANCE) pF/um"
}

# The top's wires reach each input pin from outside, where the partition's
# abstract states no antenna area. A diode beside each input's first cell
# protects that gate whatever the top's wire length.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  if {[$net getSigType] eq "CLOCK"} continue

  set nearest [lindex [$net getITerms] 0]
  set diode [odb::dbInst_create $block $diode_master "antenna_[regsub -all {[\[\]]} [$term getName] _]"]
  [$diode findITerm A] connect $net
  $diode setLocation {*}[[$nearest getInst] getLocation]
  $diode setPlacementStatus PLACED
  incr diodes
}
global_connect
detailed_placement
puts "pre_grt.tcl: $diodes antenna diodes at input pins"
