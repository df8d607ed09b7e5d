# ==========================================================================
# scan_swap.tcl
# Every flip-flop becomes its scan twin
# ==========================================================================
# The scan data input takes the flop's own D until the chains are stitched
# after global placement, and the scan enable goes to scan_en.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# odb swaps only masters with equal pins, so each flop is rebuilt under its
# own name with the twin's master and the old connections.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(df\w+)$} $master_name -> kind]} continue

  set twin [$db findMaster sg13g2_s$kind]
  if {$twin eq "NULL"} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      lappend connections [[$term getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [[$scan_flop findITerm D] getNet]
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}

if {[llength $kept]} {
  error "scan_swap.tcl: no scan twin for [join $kept {, }]"
}
puts "scan_swap.tcl: $swapped flip-flops now scan flip-flops"
