# ==========================================================================
# pre_grt.tcl
# Routing capacity and antenna diodes at the input pins
# ==========================================================================

source flow/common/layers.tcl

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
