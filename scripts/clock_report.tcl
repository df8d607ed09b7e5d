# ==========================================================================
# clock_report.tcl
# Clock arrivals and skew at one level and corner
# ==========================================================================
# CLOCK_LEVEL is hb_part, hb_top or flat. The environment also names
# CLOCK_CORNER, CLOCK_LIBS, CLOCK_SDC, CLOCK_NETLISTS, CLOCK_SPEF (the
# level's own), CLOCK_PART_SPEF for flat, and CLOCK_TABLE for the rows.
# CLOCK_BOUND replaces the bound, for the self-test.

set level  $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set tag    "clock_report.tcl: $level $corner"
set partitions {u_part0 u_part1 u_part2 u_part3}

proc fail {message} {
  puts "$::tag FAIL $message"
  exit 1
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

set files [concat $::env(CLOCK_LIBS) $::env(CLOCK_NETLISTS) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)]
if {$level eq "flat"} {
  lappend files $::env(CLOCK_PART_SPEF)
}
foreach name $files {
  if {![file readable $name]} {
    fail "$name can't be read"
  }
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
set design [expr {$level eq "hb_part" ? "hb_part" : "hb_top"}]
if {![link_design -no_black_boxes $design]} {
  fail "$design does not link from [join $::env(CLOCK_NETLISTS)] and the libraries"
}

read_spef $::env(CLOCK_SPEF)
if {$level eq "flat"} {
  foreach part $partitions {
    read_spef -path $part $::env(CLOCK_PART_SPEF)
  }
}
with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found (\d+) partially} $annotation -> partial
if {$partial > 0} {
  fail "$partial drivers have partial parasitics, so a netlist and its SPEF disagree"
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Arrival at each clock pin
# --------------------------------------------------------------------------

# A pin's arrival is taken midway between its early and late arrival, as
# sign-off does, so that the derates do not count as skew.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Sinks by kind: registers, SRAM clock pins and, at the top alone,
# the partitions' clock pins. Clock gates are no sinks.
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
  set name [get_full_name $pin]
  if {[string match RM_IHPSG13_* $cell]} {
    set kind srams
  } elseif {$cell eq "hb_part"} {
    set kind partitions
  } elseif {[string match *gcp* $cell]} {
    continue
  } else {
    set kind registers
    foreach part $partitions {
      if {[string match $part/* $name]} {
        set kind $part
      }
    }
  }
  set time [arrival $pin]
  if {$time eq ""} continue
  foreach clock [get_property $pin clocks] {
    lappend sinks([get_name $clock],$kind) [list $name $time]
  }
}

# --------------------------------------------------------------------------
# Registers on port paths
# --------------------------------------------------------------------------

# Data ports only. The resets and the mode pins reach every register and
# are bounded apart from the clock tree, and the scan ports are timed in
# the shift mode alone.
set skipped {core_rst_n presetn scan_en test_mode scan_in* scan_out*}
proc data_ports {ports} {
  lmap port $ports {
    set name [get_full_name $port]
    set hit 0
    foreach pattern $::skipped {
      if {[string match $pattern $name]} { set hit 1 }
    }
    if {$hit || [get_property $port is_clock]} continue
    set port
  }
}
set inputs  [data_ports [all_inputs -no_clocks]]
set outputs [data_ports [all_outputs]]

proc port_registers {clock} {
  set names {}
  if {[llength $::inputs]} {
    foreach end [find_timing_paths -from $::inputs -path_delay max -path_group $clock \
        -group_path_count 100000 -endpoint_path_count 1] {
      dict set names [get_property [get_property $end endpoint] instance] 1
    }
  }
  if {[llength $::outputs]} {
    foreach end [find_timing_paths -to $::outputs -path_delay max -path_group $clock \
        -group_path_count 100000 -endpoint_path_count 1] {
      dict set names [get_property [get_property $end startpoint] instance] 1
    }
  }
  lmap cell [dict keys $names] { get_full_name $cell }
}

# --------------------------------------------------------------------------
# Table rows and bounds
# --------------------------------------------------------------------------

proc spread {entries} {
  set times [lmap entry $entries { lindex $entry 1 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean
}

set table [open $::env(CLOCK_TABLE) w]
proc row {clock kind figures {bound ""} {offset ""} {verdict ""}} {
  lassign $figures count low high mean
  set line [format "%-8s %-6s %-9s %-12s %6d %7.3f %7.3f %7.3f %7.3f" \
    $::level $::corner $clock $kind $count $low $high $mean [expr {$high - $low}]]
  if {$verdict ne ""} {
    append line [format "  %6.3f %6.3f %s" $offset $bound $verdict]
  }
  puts $::table $line
  puts "$::tag $line"
}

set failed {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  if {![info exists sinks($clock,registers)]} continue
  set period [get_property [get_clocks $clock] period]
  set bound [expr {max(0.03 * $period, 0.5)}]
  if {[info exists ::env(CLOCK_BOUND)] && $::env(CLOCK_BOUND) ne ""} {
    set bound $::env(CLOCK_BOUND)
  }
  set mean [lindex [spread $sinks($clock,registers)] 3]

  # Port registers against the level's own mean
  if {$level ne "flat"} {
    set ported [port_registers $clock]
    set offset 0.0
    set port_entries {}
    foreach entry $sinks($clock,registers) {
      set cell [file dirname [lindex $entry 0]]
      if {$cell in $ported} {
        lappend port_entries $entry
        set offset [expr {max($offset, abs([lindex $entry 1] - $mean))}]
      }
    }
    row $clock registers [spread $sinks($clock,registers)]
    if {[llength $port_entries]} {
      set verdict [expr {$offset <= $bound ? "PASS" : "FAIL"}]
      row $clock port_regs [spread $port_entries] $bound $offset $verdict
      if {$verdict eq "FAIL"} {
        lappend failed "$clock port registers [format %.3f $offset] ns from the mean"
      }
    }
  } else {
    row $clock top_regs [spread $sinks($clock,registers)]
  }

  # Partitions from the top's port against the top's own registers
  foreach part $partitions {
    if {![info exists sinks($clock,$part)]} continue
    set part_mean [lindex [spread $sinks($clock,$part)] 3]
    set offset [expr {abs($part_mean - $mean)}]
    set verdict [expr {$offset <= $bound ? "PASS" : "FAIL"}]
    row $clock $part [spread $sinks($clock,$part)] $bound $offset $verdict
    if {$verdict eq "FAIL"} {
      lappend failed "$part mean [format %.3f $offset] ns from the top's"
    }
  }
  foreach kind {srams partitions} {
    if {[info exists sinks($clock,$kind)]} {
      row $clock $kind [spread $sinks($clock,$kind)]
    }
  }
}
close $table

if {[llength $failed]} {
  fail [join $failed ", "]
}
puts "$tag PASS"
