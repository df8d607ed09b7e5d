# ==========================================================================
# check_views.tcl
# Read-back of the block's abstract and timing view
# ==========================================================================
# Agreement required: at an input whose port net is light (a pin
# capacitance under 50 fF in the view), the view timed alone against the
# func port budgets must give sign-off's worst setup and hold slack at the
# same corner within VIEWS_BOUND ps (10 ps). There the view's
# port-to-register arc is the sign-off path itself. The largest
# differences of the hand-off views were at scan_in[19], the one pclk input
# judged: 7 to 9 ps above sign-off in setup and 7 to 10 ps below in hold.
# There the view equals the extracted netlist within 0.1 ps at every input
# transition tried, so the difference lies in this check's rebuilding of
# sign-off's reference arrival, not in the view. A view of the wrong corner
# lies hundreds of ps away.
#
# Sign-off keeps one path per endpoint, so it names an input only where
# the input starts an endpoint's worst path, and its figure can lie above
# the input's worst slack. A view slack above sign-off's by more than the
# bound always fails. One below it fails once more than 1% of the slacks
# compared lie that far below.
#
# A model loses what lies between a port and the first register, so the
# other ports are compared and listed but not judged. For a heavy port net
# the budget's driving cell sees the lumped pin capacitance, not the
# routed RC net (up to 0.17 ns on the 0.5 pF edge_data nets at slow). The
# same holds for the clock port of the input's clock: release 2.0's pclk
# port net carries 0.1 pF, mostly wire, and the driving cell's delay on
# the lumped pin came out 11.8 ps later at slow than on the routed net,
# which moved every pclk input 12 to 17 ps from sign-off while the view
# equalled the extracted netlist within 0.8 ps. An input is judged only
# if its own port net and its clock's port net are both light. At
# an output, sign-off credits back the clock path that the launching
# register shares with the reference register, which a model can't hold.
# The view then reads up to 0.21 ns less setup slack at slow and 92 ps at
# fast, in step with the clock latency. Ports under a path exception are
# left out.
#
# The budgets count from the mean clock arrival at the registers, which a
# model can't see. Each port delay therefore gets the arrival of sign-off's
# reference register added, early or late as the check takes it. Sign-off
# reports that arrival midway between early and late, and the SDC's
# derates, which apply to the whole clock path, give the two from it.

set corner $::env(VIEWS_CORNER)
set bound  [expr {$::env(VIEWS_BOUND) / 1000.0}]
set work   $::env(VIEWS_WORK)
set tag    "check_views.tcl: $corner"

proc fail {message} {
  puts "$::tag FAIL $message"
  exit 1
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

foreach name {VIEWS_TECH_LEF VIEWS_CELL_LEF VIEWS_LEF VIEWS_LIB VIEWS_CELL_LIB VIEWS_SDC VIEWS_SOURCES} {
  if {![file readable $::env($name)]} {
    fail "$name: $::env($name) can't be read"
  }
}
set signoff_runs [glob -nocomplain -type d $::env(VIEWS_SIGNOFF)/timing/func/${corner}_*]
if {[llength $signoff_runs] != 1} {
  fail "no single func run of the $corner corner in $::env(VIEWS_SIGNOFF)/timing"
}
set facts [lindex $signoff_runs 0]/sta.tsv
if {![file readable $facts] || ![file readable $::env(VIEWS_SIGNOFF)/report.json]} {
  fail "the sign-off report in $::env(VIEWS_SIGNOFF) is incomplete"
}

# Sign-off must have timed the layout that the hand-off was made from
set handle [open $::env(VIEWS_SIGNOFF)/report.json]
set report [read $handle]
close $handle
set handle [open $::env(VIEWS_SOURCES)]
set matched 0
while {[gets $handle line] >= 0} {
  lassign $line hash path
  if {[regexp "\"[string map {. \\.} $path]\"\\s*:\\s*\"(\[0-9a-f\]+)\"" $report -> timed]} {
    if {$timed ne $hash} {
      fail "sign-off timed another $path than the hand-off was made from"
    }
    incr matched
  }
}
close $handle
if {!$matched} {
  fail "the sign-off report names none of the hand-off's sources"
}

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

foreach lef [list $::env(VIEWS_TECH_LEF) $::env(VIEWS_CELL_LEF) $::env(VIEWS_LEF)] {
  if {[catch {read_lef $lef} message]} {
    fail "$lef: $message"
  }
}
set master [[ord::get_db] findMaster hb_top]
if {$master eq "NULL"} {
  fail "$::env(VIEWS_LEF) holds no macro hb_top"
}
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$term getName]
  }
}

# --------------------------------------------------------------------------
# Timing view and its wrapper
# --------------------------------------------------------------------------

read_liberty $::env(VIEWS_CELL_LIB)
read_liberty $::env(VIEWS_LIB)
set lib_pins [get_lib_pins */hb_top/*]
if {![llength $lib_pins]} {
  fail "$::env(VIEWS_LIB) holds no cell hb_top"
}

# Pins by bus
set buses {}
set directions {}
foreach pin $lib_pins {
  set name [get_name $pin]
  dict set directions $name [get_property $pin direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set buses $name {}
  }
}

set missing [lmap name $lef_pins { if {[dict exists $directions $name]} continue; set name }]
set extra   [lmap name [dict keys $directions] { if {$name in $lef_pins} continue; set name }]
if {[llength $missing] || [llength $extra]} {
  fail "LEF and Liberty pins differ: [llength $missing] only in the LEF, [llength $extra] only in the Liberty"
}

# Wrapper with one instance of the block
set declarations {}
set connections {}
dict for {bus bits} $buses {
  set first [expr {[llength $bits] ? "$bus\[[lindex $bits 0]\]" : $bus}]
  set direction [dict get $directions $first]
  if {$direction ni {input output}} {
    fail "pin $first is $direction"
  }
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  $direction $range$bus;"
  lappend connections "    .$bus\($bus\)"
}
file mkdir $work
set netlist $work/hb_top_view_$corner.v
set handle [open $netlist w]
puts $handle "module hb_top_view ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  hb_top u_block (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle

read_verilog $netlist
if {[catch {link_design hb_top_view} message]} {
  fail "the wrapper of hb_top does not link: $message"
}

# --------------------------------------------------------------------------
# Sign-off's reference arrivals and port slacks
# --------------------------------------------------------------------------

set handle [open $facts]
set reference {}
set signoff {}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    reference {
      lassign $fields kind clock pin arrival
      dict set reference $clock $arrival
    }
    slack {
      lassign $fields kind side role is_port slack endpoint startpoint
      if {$is_port && $role in {"output setup" "output hold"}} {
        set port $endpoint
      } elseif {!$is_port && $role in {setup hold}} {
        set port $startpoint
      } else {
        continue
      }
      set key [list $port $side]
      if {![dict exists $signoff $key] || $slack < [dict get $signoff $key]} {
        dict set signoff $key $slack
      }
    }
  }
}
close $handle
if {![dict size $reference] || ![dict size $signoff]} {
  fail "$facts holds no reference arrivals or no slacks"
}

# --------------------------------------------------------------------------
# Constraints of the hand-off SDC
# --------------------------------------------------------------------------

# Whole commands, with the derates noted
set early 1.0
set late  1.0
set lines {}
set line ""
set handle [open $::env(VIEWS_SDC)]
while {[gets $handle text] >= 0} {
  if {[string index $text end] eq "\\"} {
    append line [string range $text 0 end-1]
    continue
  }
  append line $text
  if {![regexp {^\s*(#|$)} $line]} {
    if {![info complete $line]} {
      fail "command not understood in $::env(VIEWS_SDC): $line"
    }
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} {
      set $side $value
    }
    lappend lines $line
  }
  set line ""
}
close $handle
if {$line ne ""} {
  fail "$::env(VIEWS_SDC) ends inside a command"
}

# Port delays move by the reference arrival. Commands on the block's inner
# pins and cells (the crossings) have no object in the model.
set excepted {}
set dropped 0
set port_clock {}
foreach line $lines {
  regexp {^\s*(\S+)} $line -> command
  if {$command eq "current_design"} {
    continue
  }
  if {$command in {set_input_delay set_output_delay}} {
    if {![regexp {^(set_\w+_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)$} $line \
        -> command delay clock side rest]} {
      fail "port delay not understood: $line"
    }
    if {$command eq "set_input_delay"} {
      foreach {all names} [regexp -all -inline {get_ports \{([^\}]+)\}} $rest] {
        foreach name $names {
          dict set port_clock $name $clock
        }
      }
    }
    if {[regexp {^(.*)-reference_pin \[get_pins \{\S+\}\] (.*)$} $rest -> before after]} {
      if {![dict exists $reference $clock]} {
        fail "sign-off reports no reference arrival of $clock"
      }
      set rest "$before$after"

      # Inputs launch at the reference and outputs are captured there
      set launch [expr {$command eq "set_input_delay"}]
      set derate [expr {($side eq "max") == $launch ? $late : $early}]
      set shift  [expr {[dict get $reference $clock] * $derate}]
      set delay  [expr {$launch ? $delay + $shift : $delay - $shift}]
    }
    eval [list $command $delay -clock [get_clocks $clock] -$side] $rest
    continue
  }
  if {[regexp {get_pins|get_cells} $line]} {
    incr dropped
    continue
  }
  if {$command in {set_false_path set_max_delay set_min_delay set_multicycle_path}} {
    foreach {all names} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      lappend excepted {*}$names
    }
  }
  eval $line
}

# The instance keeps the SDC's derates, as in a chip's timing. The view's
# clock-to-output arcs hold delays without derates, and its setup and hold
# arcs, which derates do not touch, hold the derated delays already.
set arrivals [join [lmap {clock arrival} $reference { format "%s %.4f" $clock $arrival }] {, }]
puts "$tag $dropped commands on inner pins left out; reference arrivals $arrivals ns; derates $early $late"

# --------------------------------------------------------------------------
# Slack at each port against sign-off's
# --------------------------------------------------------------------------

proc worst {ends} {
  if {![llength $ends]} {
    return ""
  }
  get_property [lindex $ends 0] slack
}

proc ps {value} {
  format %.1f [expr {$value * 1000}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}

set light_net 0.050
set compared 0
set above 0
set below 0
set unmatched 0
set rows {}
set ranges {}
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $clock_ports || $port in $excepted} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  set capacitance [get_property [lindex [get_lib_pins */hb_top/$port] 0] capacitance]
  set clock_capacitance 0.0
  if {[dict exists $port_clock $port]} {
    foreach source [get_property [get_clocks [dict get $port_clock $port]] sources] {
      set clock_capacitance [expr {max($clock_capacitance,
        [get_property [lindex [get_lib_pins */hb_top/[get_full_name $source]] 0] capacitance])}]
    }
  }
  set class [expr {$direction eq "input" && $capacitance < $light_net && $clock_capacitance < $light_net ? "judged" : "listed"}]
  set from_or_to [expr {$direction eq "output" ? "-to" : "-from"}]
  foreach side {max min} {
    if {![dict exists $signoff [list $port $side]]} {
      continue
    }
    set timed [dict get $signoff [list $port $side]]
    set model [worst [find_timing_paths $from_or_to [get_ports $port] -path_delay $side]]
    if {$model eq ""} {
      incr unmatched
      lappend rows [list 1e9 $port $side $class none $timed]
      continue
    }

    set difference [expr {$model - $timed}]
    dict lappend ranges $class,$side $difference
    if {$class eq "judged"} {
      incr compared
      if {$difference > $bound} {
        incr above
      } elseif {$difference < -$bound} {
        incr below
      }
    }
    lappend rows [list [expr {abs($difference)}] $port $side $class [format %.4f $model] $timed]
  }
}
set rows [lsort -real -decreasing -index 0 $rows]

# Table of every port compared, largest difference first
set report [open $work/check_views_$corner.txt w]
puts $report [format "%-22s %-4s %-7s %10s %10s %9s" port side class view signoff diff_ps]
foreach row $rows {
  lassign $row magnitude port side class model timed
  set shown [expr {$model eq "none" ? "none" : [ps [expr {$model - $timed}]]}]
  puts $report [format "%-22s %-4s %-7s %10s %10.4f %9s" $port $side $class $model $timed $shown]
}
close $report

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

proc range {class side} {
  if {![dict exists $::ranges $class,$side]} {
    return "none"
  }
  set values [dict get $::ranges $class,$side]
  return "[ps [tcl::mathfunc::min {*}$values]] to [ps [tcl::mathfunc::max {*}$values]] ps"
}
set judged "setup [range judged max], hold [range judged min]"
set listed "setup [range listed max], hold [range listed min]"
puts "$tag [llength $rows] port slacks compared, view minus sign-off at light inputs $judged, elsewhere $listed"
foreach class {judged listed} {
  foreach row [lrange [lsearch -all -inline -index 3 $rows $class] 0 2] {
    lassign $row magnitude port side row_class model timed
    puts [format "  %-22s %-4s %-7s view %10s  sign-off %10.4f" $port $side $class $model $timed]
  }
}

if {!$compared} {
  fail "no port slack of sign-off could be compared"
}
if {$unmatched} {
  fail "$unmatched port slacks of sign-off have no path in the view"
}
set allowed [expr {$compared / 100}]
if {$above || $below > $allowed} {
  fail "light inputs differ from sign-off by more than $::env(VIEWS_BOUND) ps: $above of $compared slacks above it,\
    $below below it ($allowed allowed); $judged"
}
puts "$tag PASS $compared slacks at light inputs within $::env(VIEWS_BOUND) ps of sign-off,\
  $below below it; $judged"
