# ==========================================================================
# handoff_sdc.tcl
# Hand-off constraints of one level and mode
# ==========================================================================

set role    $::env(HANDOFF_ROLE)
set design  $::env(HANDOFF_DESIGN)
set mode    $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set folder  $::env(HANDOFF_DIR)
set work    $::env(HANDOFF_WORK)
set tag     "handoff_sdc.tcl: $design $mode $role"
set sdc_file $folder/${design}_$mode.sdc

proc fail {message} {
  puts "$::tag FAIL $message"
  exit 1
}

# The integrator has no sign-off installation, so the read-back refuses
# every source call, the sign-off helper's among them.
if {$role eq "read"} {
  rename source refused_source
  proc source {args} {
    error "the hand-off SDC sources [lindex $args end]"
  }
}

# --------------------------------------------------------------------------
# Libraries and design
# --------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    if {![file readable $lib]} {
      fail "Liberty $lib can't be read"
    }
    read_liberty -corner $corner $lib
  }
}

# Writer from the database, read-back from the hand-off netlist
if {$role eq "write"} {
  read_db $::env(HANDOFF_DB)
} else {
  read_verilog $folder/$design.v
  if {![link_design -no_black_boxes $design]} {
    fail "$design does not link from $folder/$design.v and the libraries"
  }
}

proc read_parasitics {} {
  foreach corner $::corners {
    set spef $::folder/${::design}_$corner.spef
    if {![file readable $spef]} {
      fail "$spef can't be read"
    }
    read_spef -corner $corner $spef
  }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The mode's SDC asks for clock arrivals, after which the timer keeps each
# net's reduced model and misses the later set_load lines. The writer
# therefore reads the parasitics again after the SDC.
if {$role eq "write"} {
  read_parasitics
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_MODE_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics
} else {
  if {[catch {read_sdc $sdc_file} message]} {
    fail "$sdc_file does not load: $message"
  }
  if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
    fail "$sdc_file defines the sign-off helper"
  }
  read_parasitics
}

# --------------------------------------------------------------------------
# Hand-off SDC
# --------------------------------------------------------------------------

# write_sdc names the first corner's library on every set_driving_cell,
# and a session that has only another corner loaded then stops. The name
# is dropped, so that the cell is found in whichever library is loaded.
if {$role eq "write"} {
  write_sdc -digits 6 $work/${design}_$mode.raw.sdc
  set input [open $work/${design}_$mode.raw.sdc]
  set output [open $sdc_file w]
  while {[gets $input line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    if {[regexp {^\s*source\s|at_mean_arrival|clock_arrival} $line]} {
      fail "the written SDC still refers to the sign-off helper: $line"
    }
    puts $output $line
  }
  close $input
  close $output
  puts "$tag wrote $sdc_file"
}

# --------------------------------------------------------------------------
# Clocks, case analysis and port slacks
# --------------------------------------------------------------------------

set rows {}
set clock_ports {}
foreach clock [all_clocks] {
  set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
  lappend clock_ports {*}$sources
  lappend rows [list clock [get_name $clock] [format %.6f [get_property $clock period]] \
    [join $sources ,] [get_property $clock is_propagated]]
}

proc worst {ends} {
  if {![llength $ends]} {
    return none
  }
  format %.6f [get_property [lindex $ends 0] slack]
}

# Supply ports are left out, which only the database has
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
  set direction [get_property [get_ports $port] direction]
  if {$port in $clock_ports || $direction ni {input output bidirect}} {
    continue
  }
  with_output_to_variable constant { report_constant [get_ports $port] }
  if {[regexp {case=(\S+)} $constant -> value]} {
    lappend rows [list case $port $value]
  }
  set side [expr {$direction eq "output" ? "-to" : "-from"}]
  foreach corner $corners {
    set setup [worst [find_timing_paths $side [get_ports $port] -path_delay max -corner $corner]]
    set hold  [worst [find_timing_paths $side [get_ports $port] -path_delay min -corner $corner]]
    lappend rows [list slack $port $corner $setup $hold]
  }
}

set table [open $work/${design}_$mode.$role.tsv w]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
puts "$tag [llength $rows] rows in $work/${design}_$mode.$role.tsv"
if {$role eq "write"} {
  exit 0
}

# --------------------------------------------------------------------------
# Comparison with the writing session
# --------------------------------------------------------------------------

# Keys: clock NAME, case PORT, slack PORT CORNER
proc keyed {row} {
  set width [expr {[lindex $row 0] eq "slack" ? 3 : 2}]
  list [lrange $row 0 [expr {$width - 1}]] [lrange $row $width end]
}

set written {}
set input [open $work/${design}_$mode.write.tsv]
while {[gets $input line] >= 0} {
  set row [split $line \t]
  if {[lindex $row 0] ni {clock case slack}} {
    fail "row not understood in the written table: $line"
  }
  dict set written {*}[keyed $row]
}
close $input

set measured {}
foreach row $rows {
  dict set measured {*}[keyed $row]
}

# Slacks within 1 ps, all else exactly; a summary by bus
set bound 0.001
set errors 0
set groups {}
foreach key [lsort -unique [concat [dict keys $written] [dict keys $measured]]] {
  if {![dict exists $written $key] || ![dict exists $measured $key]} {
    puts "  missing in the [expr {[dict exists $written $key] ? "read-back" : "writing session"}]: $key"
    incr errors
    continue
  }
  set before [dict get $written $key]
  set after  [dict get $measured $key]
  if {[lindex $key 0] ne "slack"} {
    if {$before ne $after} {
      puts "  differs: $key, written $before, read $after"
      incr errors
    }
    continue
  }

  lassign $key kind port corner
  regsub {\[\d+\]$} $port {[*]} group
  foreach check {setup hold} old $before new $after {
    if {$old eq "none" || $new eq "none"} {
      if {$old ne $new} {
        puts "  differs: $port $corner $check, written $old, read $new"
        incr errors
      }
      continue
    }
    set difference [expr {abs($new - $old)}]
    if {$difference > $bound} {
      puts "  differs: $port $corner $check, written $old, read $new"
      incr errors
    }
    set entry [list $group $corner $check]
    if {[dict exists $groups $entry]} {
      lassign [dict get $groups $entry] old_worst new_worst largest
      set old [expr {min($old, $old_worst)}]
      set new [expr {min($new, $new_worst)}]
      set difference [expr {max($difference, $largest)}]
    }
    dict set groups $entry [list $old $new $difference]
  }
}

puts [format "  %-16s %-6s %-6s %10s %10s %8s" group corner check written read diff_ps]
dict for {entry values} $groups {
  lassign $entry group corner check
  lassign $values old new difference
  puts [format "  %-16s %-6s %-6s %10.4f %10.4f %8.3f" $group $corner $check $old $new [expr {$difference * 1000}]]
}

set compared [dict size $measured]
if {$errors} {
  fail "$errors of $compared rows differ from the writing session"
}
puts "$tag PASS $compared rows agree, slacks within 1 ps"
