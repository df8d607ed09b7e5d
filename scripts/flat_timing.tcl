# ==========================================================================
# flat_timing.tcl
# Flat timing of the top and its partitions
# ==========================================================================
# One mode and one corner a session. The environment names the inputs:
# FLAT_MODE, FLAT_CORNER (slow or fast), FLAT_LIBS, FLAT_SDC, FLAT_TOP_NETLIST,
# FLAT_PART_NETLIST, FLAT_TOP_SPEF, FLAT_PART_SPEF and FLAT_REPORT.

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag    "flat_timing.tcl: $mode $corner"
set partitions {u_part0 u_part1 u_part2 u_part3}

proc fail {message} {
  puts "$::tag FAIL $message"
  exit 1
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

foreach name {FLAT_SDC FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_TOP_SPEF FLAT_PART_SPEF} {
  if {![file readable $::env($name)]} {
    fail "$name: $::env($name) can't be read"
  }
}
foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} {
    fail "Liberty $lib can't be read"
  }
  read_liberty $lib
}

# --------------------------------------------------------------------------
# Netlists, linked flat
# --------------------------------------------------------------------------

read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes hb_top]} {
  fail "hb_top does not link from the two netlists and the libraries"
}
foreach part $partitions {
  if {![llength [get_cells -quiet $part/*]]} {
    fail "$part is empty after linking"
  }
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach part $partitions {
  read_spef -path $part $::env(FLAT_PART_SPEF)
}

# A driver annotated only in part means that a netlist and its SPEF come
# from different builds, which happens while a layout is being rebuilt.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
regexp {Found (\d+) partially} $annotation -> partial
if {$partial > 0} {
  fail "$partial drivers have partial parasitics, so a netlist and its SPEF disagree"
}

# Unused SRAM outputs have no wire, so only drivers with loads count
set unannotated 0
foreach name [split $annotation \n] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  fail "$unannotated loaded drivers have no parasitics"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# A shorter core_clk for the self-test. Redefining the clock keeps the
# constraints that refer to it.
if {[info exists ::env(FLAT_CORE_PERIOD)] && $::env(FLAT_CORE_PERIOD) ne ""} {
  create_clock -name core_clk -period $::env(FLAT_CORE_PERIOD) [get_ports core_clk]
  set_propagated_clock [get_clocks core_clk]
  puts "$tag core_clk period set to $::env(FLAT_CORE_PERIOD) ns"
}

# --------------------------------------------------------------------------
# Worst slack and boundary paths
# --------------------------------------------------------------------------

# Setup at slow, hold at fast
if {$corner eq "slow"} {
  set side max
  set check setup
} else {
  set side min
  set check hold
}
set worst [worst_slack -$side]

set inward {}
set outward {}
foreach part $partitions {
  lappend inward  {*}[get_pins -quiet $part/* -filter "direction == input"]
  lappend outward {*}[get_pins -quiet $part/* -filter "direction == output"]
}

set report [open $::env(FLAT_REPORT) w]
puts $report "$mode $corner: worst $check slack [format %.3f $worst] ns\n"
close $report
report_checks -path_delay $side -format full_clock_expanded -fields {fanout cap slew} >> $::env(FLAT_REPORT)

set boundary_worst {}
foreach {direction pins} [list "into" $inward "out of" $outward] {
  set ends [find_timing_paths -through $pins -path_delay $side \
    -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach end $ends {
    lappend rows [list [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 4]
  puts "$tag $check paths $direction the partitions: [llength $rows]"
  foreach row $rows {
    lassign $row slack from to
    puts [format "  %8.3f  %s -> %s" $slack $from $to]
  }
  if {[llength $rows]} {
    lappend boundary_worst [lindex $rows 0 0]
    report_checks -path_delay $side -through $pins -format full_clock_expanded >> $::env(FLAT_REPORT)
  }
}

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

set crossing [expr {[llength $boundary_worst] ? [format %.3f [tcl::mathfunc::min {*}$boundary_worst]] : "none"}]
set line "$check [format %.3f $worst] ns, across the boundary $crossing ns"
if {$worst < 0} {
  fail $line
}
puts "$tag PASS $line"
