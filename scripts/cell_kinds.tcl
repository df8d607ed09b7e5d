# ==========================================================================
# cell_kinds.tcl
# Cells of a finished level counted by kind
# ==========================================================================

set level    $::env(KINDS_LEVEL)
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

# Instance names without the escapes of DEF or Verilog
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc grouped {number} {
  set text [format %d $number]
  while {[regsub {^([-+]?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

# --------------------------------------------------------------------------
# Read the layout
# --------------------------------------------------------------------------

foreach lef $::env(KINDS_LEFS) {
  read_lef $lef
}
read_def $::env(KINDS_DEF)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

if {[$block getName] ne $level} {
  fail "$::env(KINDS_DEF) holds [$block getName], not $level"
}

# --------------------------------------------------------------------------
# Synthesized netlist
# --------------------------------------------------------------------------

set synthesized [dict create]
set netlist [open $::env(KINDS_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $line -> master name]} {
    continue
  }
  if {[$db findMaster $master] ne "NULL"} {
    dict set synthesized [plain $name] $master
  }
}
close $netlist
if {[dict size $synthesized] == 0} {
  fail "no cell instances read from $::env(KINDS_NETLIST)"
}

# --------------------------------------------------------------------------
# Flow logs
# --------------------------------------------------------------------------

# Sum of the counts on the lines that match, or -1 where no line matches
proc logged {pattern} {
  set total -1
  foreach path [lsort [glob -nocomplain -directory $::env(KINDS_LOGS) *.log]] {
    set log [open $path]
    while {[gets $log line] >= 0} {
      if {[regexp $pattern $line -> count]} {
        set total [expr {max($total, 0) + $count}]
      }
    }
    close $log
  }
  return $total
}

# The cell usage table of the finishing report
set usage [dict create]
set report_path [file join $::env(KINDS_LOGS) 6_report.log]
if {[file exists $report_path]} {
  set report [open $report_path]
  set inside 0
  while {[gets $report line] >= 0} {
    if {[string match {Cell type report:*} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s+(\S.*?)\s+(\d+)\s+[\d.]+\s*$} $line -> row count]} {
      dict set usage $row $count
    } elseif {$inside} {
      set inside 0
    }
  }
  close $report
}
if {![dict exists $usage Total]} {
  fail "no cell type report in $report_path"
}

# The report leaves out rows of no cells
proc reported {row} {
  return [expr {[dict exists $::usage $row] ? [dict get $::usage $row] : 0}]
}

# --------------------------------------------------------------------------
# Connectivity helpers
# --------------------------------------------------------------------------

proc output_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

proc has_port {nets direction} {
  foreach net $nets {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq $direction} {
        return 1
      }
    }
  }
  return 0
}

# A port buffer may sit behind hold buffers or repair's buffers and
# inverter pairs at its port, so the search passes through buffers,
# inverters and delay cells on the port's side.
proc reaches_port {inst direction} {
  set visited [dict create]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set nets [expr {$direction eq "INPUT" ? [input_nets $current] : [output_nets $current]}]
    if {[has_port $nets $direction]} {
      return 1
    }
    foreach net $nets {
      foreach term [$net getITerms] {
        set next [$term getInst]
        set facing [expr {$direction eq "INPUT" ? [$term isOutputSignal] : [$term isInputSignal]}]
        if {!$facing || [dict exists $visited [$next getName]]} continue
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$next getMaster] getName]]} {
          dict set visited [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return 0
}

# Flip-flops, latches and clock gates: every master with a clock or gate pin
proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

# Where a hold buffer's delay ends: the inputs reached through buffers and
# logic up to the first register, macro or output port. A buffer that
# reaches several counts for the first of SRAM, partition, register pins
# other than scan data, scan data pins and output ports.
proc hold_target {inst} {
  set reached [dict create]
  set visited [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach net [output_nets $current] {
      if {[has_port [list $net] OUTPUT]} {
        dict set reached port 1
      }
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set sink   [$term getInst]
        set master [$sink getMaster]
        if {[$master isBlock]} {
          dict set reached [expr {[$master getName] eq "hb_part" ? "partition" : "sram"}] 1
        } elseif {[is_register $master]} {
          dict set reached [expr {[[$term getMTerm] getName] eq "SCD" ? "scan" : "register"}] 1
        } elseif {![dict exists $visited [$sink getName]]} {
          dict set visited [$sink getName] 1
          lappend queue $sink
        }
      }
    }
  }
  foreach target {sram partition register scan port} {
    if {[dict exists $reached $target]} {
      return $target
    }
  }
  return none
}

# --------------------------------------------------------------------------
# Kinds
# --------------------------------------------------------------------------

set kinds {
  logic      "Logic from synthesis"
  scan       "Scan flip-flops"
  tie        "Tie cells"
  hold_sram  "Hold buffers into SRAM pins"
  hold_part  "Hold buffers into partition pins"
  hold_scan  "Hold buffers into scan data pins"
  hold_reg   "Hold buffers into other register pins"
  hold_port  "Hold buffers into output ports"
  repair     "Other repair buffers and inverters"
  remap      "Gates rebuilt by repair"
  clock      "Clock tree cells"
  port       "Port buffers"
  diode      "Antenna diodes"
  spare      "Spare cells"
  fill       "Fill cells"
  tap        "Tap and end cells"
  sram       "SRAM macros"
  partition  "Partitions"
}
set count [dict create]
set area  [dict create]
foreach {kind title} $kinds {
  dict set count $kind 0
  dict set area  $kind 0.0
}

set unknown 0
set kept    [dict create]
set spare_sequential 0
set spare_diodes     0
foreach inst [$block getInsts] {
  set name   [plain [$inst getName]]
  set master [$inst getMaster]
  set cell   [$master getName]
  set type   [$master getType]
  set source [$inst getSourceType]
  set kind   ""
  if {[dict exists $synthesized $name]} {
    dict set kept $name 1
  }

  if {[$master isBlock]} {
    set kind [expr {$cell eq "hb_part" ? "partition" : "sram"}]
  } elseif {[regexp {^spare_\d+_} $name]} {
    set kind spare
    if {[is_register $master]} {
      incr spare_sequential
    } elseif {$type eq "CORE_ANTENNACELL"} {
      incr spare_diodes
    }
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind tap
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set kind diode
  } elseif {[regexp {^sg13g2_tie(hi|lo)$} $cell]} {
    set kind tie
  } elseif {[dict exists $synthesized $name]} {
    set kind [expr {[regexp {^sg13g2_sdf} $cell] ? "scan" : "logic"}]
    if {$kind eq "logic" && [is_register $master] && [$master findMTerm GCLK] eq "NULL"} {
      fail "$name ($cell) is a register without scan"
    }
  } elseif {[regexp {^(clkbuf|clkload)_} $name] || [regexp {_clock\d*$} $name]} {
    set kind clock
    if {$source ne "TIMING" || ![regexp {^sg13g2_(buf|inv)_} $cell]} {
      fail "$name ($cell, source $source) is named as a clock tree cell but is none"
    }
  } elseif {[regexp {^(input|output)\d+$} $name -> side] || [regexp {^scan_(in|out)_buffer_\d+$} $name -> side]} {
    set kind port
    if {![reaches_port $inst [expr {$side in {input in} ? "INPUT" : "OUTPUT"}]]} {
      fail "$name ($cell) is named as a port buffer but touches no $side port"
    }
  } elseif {[regexp {^hold\d+$} $name]} {
    set target [hold_target $inst]
    switch $target {
      sram      { set kind hold_sram }
      partition { set kind hold_part }
      register  { set kind hold_reg }
      scan      { set kind hold_scan }
      port      { set kind hold_port }
      default   { fail "hold buffer $name ($cell) reaches no register, macro or port" }
    }
  } elseif {[regexp {^(rebuffer|fanout|load_slew|max_cap|split|wire|max_length)\d+$} $name]} {
    set kind repair
    if {$source ne "TIMING" || ![regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
      fail "$name ($cell, source $source) is named as a repair buffer but is none"
    }
  } elseif {[regexp {^remap\d+$} $name]} {
    set kind remap
    if {$source ne "TIMING"} {
      fail "$name ($cell, source $source) is named as rebuilt logic but repair did not place it"
    }
  }

  if {$kind eq ""} {
    if {[incr unknown] <= 20} {
      fail "no kind for $name ($cell, source $source)"
    }
    continue
  }
  dict incr count $kind
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
}
if {$unknown > 20} {
  fail "[expr {$unknown - 20}] more cells of no kind"
}

# --------------------------------------------------------------------------
# Synthesis against the layout
# --------------------------------------------------------------------------

set synthesized_cells 0
set kept_cells 0
foreach {name master} $synthesized {
  if {[[$db findMaster $master] isBlock]} continue
  incr synthesized_cells
  if {[dict exists $kept $name]} {
    incr kept_cells
  }
}
set removed [expr {$synthesized_cells - $kept_cells}]

# --------------------------------------------------------------------------
# Counts the flow logs give
# --------------------------------------------------------------------------

# The cell report counts spare flip-flops and diodes with the design's
proc less_spares {reported spares} {
  return [expr {$reported < 0 ? $reported : $reported - $spares}]
}

# Each row: the kinds, the count in the logs, and whether the layout must
# match it or may hold fewer because later steps remove some again
set log_rows [list \
  [list scan  [logged {scan_swap\.tcl: (\d+) flip-flops now scan}]  equal   "scan swap"] \
  [list scan  [less_spares [reported {Sequential cell}] $spare_sequential] equal "cell report"] \
  [list tie   [logged {RSZ-0042\] Inserted (\d+) tie}]               at_most "tie insertion"] \
  [list {hold_sram hold_part hold_scan hold_reg hold_port} \
              [logged {RSZ-0032\] Inserted (\d+) hold buffers}]      at_most "hold repair"] \
  [list clock [expr {[reported {Clock buffer}] + [reported {Clock inverter}]}] equal "cell report"] \
  [list diode [less_spares [reported {Antenna cell}] $spare_diodes]  equal   "cell report"] \
  [list fill  [reported {Fill cell}]                                 equal   "cell report"] \
  [list {sram partition} [reported Macro]                            equal   "cell report"] \
]

set named_inputs  0
set named_outputs 0
foreach inst [$block getInsts] {
  if {[regexp {^input\d+$} [$inst getName]]} {
    incr named_inputs
  } elseif {[regexp {^output\d+$} [$inst getName]]} {
    incr named_outputs
  }
}

set log_notes [dict create]
set input_buffers  [logged {RSZ-0027\] Inserted (\d+) \S+ input buffers}]
set output_buffers [logged {RSZ-0028\] Inserted (\d+) \S+ output buffers}]
if {$named_inputs > max($input_buffers, 0) || $named_outputs > max($output_buffers, 0)} {
  fail "$named_inputs input and $named_outputs output buffers, the logs insert $input_buffers and $output_buffers"
}
dict lappend log_notes port "port buffering [grouped [expr {max($input_buffers, 0) + max($output_buffers, 0)}]]"

foreach row $log_rows {
  lassign $row row_kinds logged_count rule source
  set found 0
  foreach kind $row_kinds {
    incr found [dict get $count $kind]
  }
  if {$logged_count < 0} {
    if {$found > 0} {
      fail "$found cells of [join $row_kinds {, }] but no $source line in the logs"
    }
    continue
  }
  if {($rule eq "equal" && $found != $logged_count) || ($rule eq "at_most" && $found > $logged_count)} {
    fail "[join $row_kinds {, }]: $found in the layout, $logged_count by $source"
  }
  set note "$source [grouped $logged_count]"
  if {[llength $row_kinds] > 1} {
    append note " over [llength $row_kinds] rows"
  }
  dict lappend log_notes [lindex $row_kinds 0] $note
}
set total 0
foreach {kind title} $kinds {
  incr total [dict get $count $kind]
}
if {[dict exists $usage Total] && [dict get $usage Total] != $total} {
  fail "$total cells counted, the cell report has [dict get $usage Total]"
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

set width 38
set lines {}
set rule_line "[string repeat = $width]  ========  ===========  ==========================================="
lappend lines $rule_line
lappend lines [format "%-*s  %8s  %11s  %s" $width Kind Cells "Area (um2)" "Flow log"]
lappend lines $rule_line
lappend lines [format "%-*s  %8s  %11s  %s" $width "Cells after synthesis" [grouped $synthesized_cells] "" "netlist, macros left out"]
lappend lines [format "%-*s  %8s  %11s  %s" $width "Synthesized cells removed" [grouped [expr {-$removed}]] "" ""]
set placed 0
set placed_area 0.0
foreach {kind title} $kinds {
  set note [expr {[dict exists $log_notes $kind] ? [join [dict get $log_notes $kind] {, }] : ""}]
  lappend lines [format "%-*s  %8s  %11s  %s" $width $title [grouped [dict get $count $kind]] \
    [grouped [expr {round([dict get $area $kind])}]] $note]
  if {$kind ni {fill tap sram partition spare}} {
    incr placed [dict get $count $kind]
    set placed_area [expr {$placed_area + [dict get $area $kind]}]
  }
}
lappend lines $rule_line
lappend lines [format "%-*s  %8s  %11s  %s" $width "Placed cells, fill and macros out" [grouped $placed] [grouped [expr {round($placed_area)}]] ""]
lappend lines [format "%-*s  %8s  %11s  %s" $width "All instances" [grouped $total] "" \
  [expr {[dict exists $usage Total] ? "cell report [grouped [dict get $usage Total]]" : ""}]]
lappend lines $rule_line

set written [clock format [file mtime $::env(KINDS_DEF)] -format {%Y-%m-%d %H:%M:%S UTC} -gmt 1]
set table "$level, $::env(KINDS_DEF) of $written\n"
foreach line $lines {
  append table \n [string trimright $line]
}
puts $table
set out [open $::env(KINDS_OUT) w]
puts $out $table
close $out

puts "$failures failures"
if {$failures > 0} {
  exit 1
}
