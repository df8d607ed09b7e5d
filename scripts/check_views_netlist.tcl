# ==========================================================================
# check_views_netlist.tcl
# Timing view against the extracted netlist
# ==========================================================================
# Agreement required: the view, timed in a wrapper under the level's own
# derates, must give each port's arrival (outputs) and setup and hold
# slack (inputs) of the routed netlist with sign-off's SPEF of the same
# corner within VIEWS_BOUND ps. Both sides see the same plain constraints:
# an ideal clock at the clock port, zero port delays, one input transition
# and the hand-off SDC's port loads, derates and case settings. Port
# budgets and driving cells stay out, since their reference pins and the
# routed port nets have no object in a model. The netlist side writes its
# figures to VIEWS_WORK and the view side compares with them.
#
# The view's clock-to-output arcs hold delays without derates and take the
# derates of the session that reads them, while its setup and hold arcs
# hold derated delays already. The instance therefore keeps the SDC's
# derates here, as in the block's own timing.

set side   $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set design $::env(VIEWS_DESIGN)
set work   $::env(VIEWS_WORK)
set tag    "check_views_netlist.tcl: $design $corner"
set figures $work/${design}_${corner}_netlist.tsv

proc fail {message} {
  puts "$::tag FAIL $message"
  exit 1
}

# --------------------------------------------------------------------------
# Libraries and design
# --------------------------------------------------------------------------

foreach name {VIEWS_SDC VIEWS_NETLIST VIEWS_SPEF VIEWS_LIB} {
  if {![file readable $::env($name)]} {
    fail "$name: $::env($name) can't be read"
  }
}
foreach lib $::env(VIEWS_LIBS) {
  if {![file readable $lib]} {
    fail "Liberty $lib can't be read"
  }
  read_liberty $lib
}

if {$side eq "netlist"} {
  read_verilog $::env(VIEWS_NETLIST)
  if {![link_design $design]} {
    fail "$::env(VIEWS_NETLIST) does not link"
  }
  read_spef $::env(VIEWS_SPEF)
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found 0 partially} $annotation]} {
    fail "the SPEF annotates some drivers only in part: $annotation"
  }
} else {
  read_liberty $::env(VIEWS_LIB)
  set lib_pins [get_lib_pins -quiet */$design/*]
  if {![llength $lib_pins]} {
    fail "$::env(VIEWS_LIB) holds no cell $design"
  }

  # Wrapper with one instance of the view, ports by bus
  set directions {}
  set buses {}
  foreach pin $lib_pins {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set bus $name
      set bit {}
    }
    dict set directions $bus $direction
    dict lappend buses $bus {*}$bit
  }
  set declarations {}
  set connections {}
  dict for {bus bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $directions $bus] $range$bus;"
    lappend connections "    .$bus\($bus\)"
  }
  file mkdir $work
  set wrapper $work/${design}_${corner}_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $design u_view (\n[join $connections ,\n]\n  );"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  if {![link_design ${design}_wrapper]} {
    fail "the wrapper of the view does not link"
  }
}

# --------------------------------------------------------------------------
# Constraints shared by both sides
# --------------------------------------------------------------------------

set handle [open $::env(VIEWS_SDC)]
set sdc [read $handle]
close $handle
set clocks [regexp -all -inline -line {^create_clock .*$} $sdc]
set cases  [regexp -all -inline -line {^set_case_analysis .*\[get_ports .*$} $sdc]
set loads  [regexp -all -inline -line {^set_load .*\[get_ports .*$} $sdc]
set derates [regexp -all -inline -line {^set_timing_derate -(?:early|late) [0-9.]+$} $sdc]
if {![llength $clocks] || [llength $derates] != 2} {
  fail "$::env(VIEWS_SDC) gives [llength $clocks] clocks and [llength $derates] plain derates, not one or more and two"
}
foreach line [concat $clocks $cases $loads $derates] {
  eval $line
}
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set held [lmap line $cases { regexp -inline {get_ports \{?([^\}\]]+)} $line }]
set held [lmap pair $held { lindex $pair 1 }]
set clock [lindex [all_clocks] 0]

set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && $name ni $held} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock $clock $inputs
set_input_transition 0.1 $inputs
set_output_delay 0 -clock $clock [all_outputs]

# --------------------------------------------------------------------------
# Figures at each port
# --------------------------------------------------------------------------

# Outputs: arrival by edge and path type. Inputs: worst slack by edge and
# path type, from the port. The timer returns a path for each path group,
# and an input such as the reset reaches both the recovery checks and the
# clock gates' checks, so the worst over the groups is taken.
proc port_figures {port} {
  set figures {}
  set direction [get_property $port direction]
  foreach type {min max} {
    foreach edge {rise fall} {
      set values {}
      if {$direction eq "output"} {
        foreach path [find_timing_paths -path_delay $type -${edge}_to $port] {
          lappend values [get_property $path arrival]
        }
        set pick [expr {$type eq "max" ? "max" : "min"}]
      } else {
        foreach path [find_timing_paths -path_delay $type -${edge}_from $port] {
          lappend values [get_property $path slack]
        }
        set pick min
      }
      lappend figures [expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : "none"}]
    }
  }
  return $figures
}

set ports [lsort [lmap port [concat $inputs [all_outputs]] { get_full_name $port }]]

if {$side eq "netlist"} {
  set handle [open $figures w]
  foreach name $ports {
    set port [get_ports $name]
    puts $handle [join [concat [list $name [get_property $port direction]] [port_figures $port]] \t]
  }
  close $handle
  puts "$tag netlist figures of [llength $ports] ports written"
  exit 0
}

# --------------------------------------------------------------------------
# View against the netlist
# --------------------------------------------------------------------------

if {![file readable $figures]} {
  fail "no netlist figures $figures"
}
set handle [open $figures]
set netlist {}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "line not understood in $figures: $line"
  }
  dict set netlist [lindex $fields 0] [lrange $fields 1 end]
}
close $handle
if {[lsort [dict keys $netlist]] ne $ports} {
  set only_netlist [lmap name [dict keys $netlist] { if {$name in $ports} continue; set name }]
  set only_view [lmap name $ports { if {[dict exists $netlist $name]} continue; set name }]
  fail "the view's ports and the netlist's differ: [llength $only_netlist] only in the netlist ([lrange $only_netlist 0 2]), [llength $only_view] only in the view ([lrange $only_view 0 2])"
}

set bound [expr {$::env(VIEWS_BOUND) / 1000.0}]
set labels {min_rise min_fall max_rise max_fall}
set rows {}
set outside 0
set unmatched 0
set compared 0
set ranges {}
foreach name $ports {
  lassign [dict get $netlist $name] direction
  set timed [lrange [dict get $netlist $name] 1 end]
  set model [port_figures [get_ports $name]]
  foreach label $labels value $model reference $timed {
    if {$value eq "none" && $reference eq "none"} {
      continue
    }
    if {$value eq "none" || $reference eq "none"} {
      incr unmatched
      lappend rows [list 1e9 $name $direction $label $value $reference]
      continue
    }
    incr compared
    set difference [expr {$value - $reference}]
    dict lappend ranges $direction $difference
    if {abs($difference) > $bound} {
      incr outside
    }
    lappend rows [list [expr {abs($difference)}] $name $direction $label $value $reference]
  }
}
set rows [lsort -real -decreasing -index 0 $rows]

set report [open $work/${design}_${corner}_views.txt w]
puts $report [format "%-18s %-7s %-9s %10s %10s %9s" port dir figure view netlist diff_ps]
foreach row $rows {
  lassign $row magnitude name direction label value reference
  set shown [expr {$magnitude >= 1e9 ? "none" : [format %.1f [expr {($value - $reference) * 1000}]]}]
  puts $report [format "%-18s %-7s %-9s %10s %10s %9s" $name $direction $label $value $reference $shown]
}
close $report

proc range {direction} {
  if {![dict exists $::ranges $direction]} {
    return "none"
  }
  set values [dict get $::ranges $direction]
  format "%.1f to %.1f ps" [expr {[tcl::mathfunc::min {*}$values] * 1000}] [expr {[tcl::mathfunc::max {*}$values] * 1000}]
}
set summary "view minus netlist at inputs (slack) [range input], at outputs (arrival) [range output]"
puts "$tag $compared figures of [llength $ports] ports compared, $summary"
foreach row [lrange $rows 0 4] {
  lassign $row magnitude name direction label value reference
  puts [format "  %-18s %-7s %-9s view %10s  netlist %10s" $name $direction $label $value $reference]
}

if {!$compared} {
  fail "no figure could be compared"
}
if {$unmatched} {
  fail "$unmatched figures exist on one side only"
}
if {$outside} {
  fail "$outside of $compared figures differ by more than $::env(VIEWS_BOUND) ps; $summary"
}
puts "$tag PASS $compared figures within $::env(VIEWS_BOUND) ps of the netlist; $summary"
