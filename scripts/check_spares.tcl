# ==========================================================================
# check_spares.tcl
# Spare-cell clusters of a placed or final level
# ==========================================================================

set failures 0
proc pass {message} {
  puts "PASS  $message"
}
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}
proc note {message} {
  puts "NOTE  $message"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage $::env(CHECK_STAGE)
set reach [expr {$::env(CHECK_REACH) * $dbu}]
source flow/common/spare_cells.tcl

# --------------------------------------------------------------------------
# Damage for the self-test
# --------------------------------------------------------------------------

# A cluster taken out, or a spare output wired to a design net: the check
# must fail on either. The cluster taken out is the nearest one to the
# register that lies farthest from its nearest cluster.
set damage [expr {[info exists ::env(CHECK_BREAK)] ? $::env(CHECK_BREAK) : ""}]
if {$damage eq "cluster"} {
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    set bbox [$inst getBBox]
    dict lappend boxes $cluster [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  set farthest -1
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
    if {[string match spare_* [$inst getName]]} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]
    set nearest ""
    dict for {cluster rects} $boxes {
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
          set nearest [list $cluster $distance]
        }
      }
    }
    if {[lindex $nearest 1] > $farthest} {
      set farthest [lindex $nearest 1]
      set victim [lindex $nearest 0]
    }
  }
  set doomed [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_${victim}_*]
  foreach name $doomed {
    [$block findInst $name] setDoNotTouch 0
  }
  foreach net [$block getNets] {
    if {[string match spare_${victim}_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  foreach name $doomed {
    odb::dbInst_destroy [$block findInst $name]
  }
  note "self-test: cluster $victim removed"
} elseif {$damage eq "output"} {
  set inst [$block findInst spare_03_nand2_0]
  set net  [[[$block findBTerm scan_en] getNet] getName]
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect [$block findNet $net]
  note "self-test: spare_03_nand2_0/Y on $net"
} elseif {$damage ne ""} {
  error "check_spares.tcl: unknown damage '$damage'"
}

# --------------------------------------------------------------------------
# Clusters by name
# --------------------------------------------------------------------------

set expected [dict create]
foreach {master_name count} $spare_cells {
  dict set expected [spare_kind $master_name] [list $master_name $count]
}

set clusters [dict create]
set spare_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind index]} continue
  set spare_area [expr {$spare_area + $area}]
  dict lappend clusters $cluster [list $kind $index $inst]
}
if {[dict size $clusters] == 0} {
  fail "no spare clusters"
}

# --------------------------------------------------------------------------
# Contents, status and wiring of each cluster
# --------------------------------------------------------------------------

set complete {}
set problems [dict create]
proc problem {kind message} {
  global problems
  dict lappend problems $kind $message
}

set listing {}
set clock_pins {}
set spare_flops 0
dict for {cluster members} $clusters {
  set counts [dict create]
  set ties [dict create]
  set box {}
  foreach member $members {
    lassign $member kind index inst
    dict incr counts $kind
    if {$kind eq "dff"} {
      incr spare_flops
    }
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set bbox [$inst getBBox]
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
        [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
    lassign [$inst getLocation] x y
    lappend listing [format "%s,%s,%s,%s,%.2f,%.2f" $name $cluster \
      [expr {$kind eq "tie" ? "tie of the cluster" : $kind}] $master_name \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

    if {$kind eq "tie"} {
      if {$master_name ne "sg13g2_tielo"} {
        problem contents "$name is $master_name"
      }
    } elseif {![dict exists $expected $kind] || [lindex [dict get $expected $kind] 0] ne $master_name} {
      problem contents "$name is $master_name, no spare kind"
    }

    if {![$inst isFixed]} {
      problem fixed "$name is [$inst getPlacementStatus]"
    }
    if {(![string match dff $kind] || $stage eq "final") && ![$inst isDoNotTouch]} {
      problem touch "$name is not do-not-touch"
    }

    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      set net [$term getNet]
      set pin [$mterm getName]

      # The clock pin's type is CLOCK, so it is matched by name first
      if {$kind eq "dff" && $pin eq "CLK"} {
        if {$net eq "NULL"} {
          problem clock "$name/CLK is unconnected"
        } else {
          lappend clock_pins [list $name $net]
        }
        continue
      }
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$kind eq "tie"} {
          set expected_net spare_${cluster}_low_$index
          if {$net eq "NULL" || [$net getName] ne $expected_net} {
            problem ties "$name/$pin is not on $expected_net"
          }
          continue
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          problem outputs "$name/$pin drives [$net getName]"
        }
        continue
      }
      if {$net eq "NULL" || ![regexp "^spare_${cluster}_low_(\\d+)\$" [$net getName] -> tie]} {
        problem ties "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a tie net of cluster $cluster"
        continue
      }
      dict incr ties $tie
    }
  }

  # Tie nets: own tie cell, at most the fanout, held
  dict for {tie loads} $ties {
    set net [$block findNet spare_${cluster}_low_$tie]
    if {$loads > $spare_tie_fanout} {
      problem ties "[$net getName] has $loads loads, more than $spare_tie_fanout"
    }
    if {![$net isDoNotTouch]} {
      problem touch "[$net getName] is not do-not-touch"
    }
  }

  set whole 1
  dict for {kind entry} $expected {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$count != [lindex $entry 1]} {
      problem contents "cluster $cluster holds $count of $kind, not [lindex $entry 1]"
      set whole 0
    }
  }
  if {$whole} {
    lappend complete $box
  }
}

# Spare flip-flops on the tree: each clock pin's net leads back through
# buffers and inverters to the clock port
set clock_port $::env(CHECK_CLOCK)
if {[llength $clock_pins] != $spare_flops} {
  problem clock "[llength $clock_pins] of $spare_flops spare flip-flops have a clock net"
}
foreach entry $clock_pins {
  lassign $entry name net
  set found 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] $clock_port] >= 0} {
      set found 1
      break
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} break
    set next "NULL"
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} {
        set next [$term getNet]
      }
    }
    set net $next
  }
  if {!$found} {
    problem clock "$name/CLK does not lead back to $clock_port"
  }
}

set spare_count 0
dict for {cluster members} $clusters {
  incr spare_count [llength $members]
}
foreach {kind label} [list \
  contents "cluster contents" \
  fixed    "FIXED placement" \
  touch    "do-not-touch cells and tie nets" \
  ties     "inputs on their own cluster's tie nets, at most $spare_tie_fanout loads each" \
  clock    "spare flip-flops on the $clock_port tree" \
  outputs  "spare outputs unconnected"] {
  if {[dict exists $problems $kind]} {
    set messages [dict get $problems $kind]
    fail "$label: [llength $messages] faults, first [lindex $messages 0]"
  } else {
    pass "$label ([dict size $clusters] clusters, $spare_count cells)"
  }
}
if {$stage ne "final"} {
  note "spare flip-flops are held from the tree on, so not judged here"
}

# --------------------------------------------------------------------------
# Area share
# --------------------------------------------------------------------------

set share [expr {100.0 * $spare_area / $cell_area}]
set message [format "spare area %.0f um2, %.2f%% of %.0f um2 of standard cells" $spare_area $share $cell_area]
if {$share < 1.0 || $share > 3.0} {
  fail "$message, outside 1 to 3%"
} else {
  pass $message
}

# --------------------------------------------------------------------------
# Reach of every register
# --------------------------------------------------------------------------

set flops 0
set worst 0
set worst_name ""
set missed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
  if {[string match spare_* [$inst getName]]} continue
  incr flops
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]
  set nearest ""
  foreach box $complete {
    lassign $box x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest > $reach} {
    incr missed
    if {$missed <= 3} {
      puts "  [$inst getName] at [format {%.1f %.1f} [expr {$x / $dbu}] [expr {$y / $dbu}]]:\
        [expr {$nearest eq "" ? "no cluster" : [format %.1f [expr {$nearest / $dbu}]]}] um"
    }
    set nearest [expr {$nearest eq "" ? 1e12 : $nearest}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
set message [format "%d registers, farthest %.1f um from a complete cluster (%s), reach %.0f um" \
  $flops [expr {$worst / $dbu}] $worst_name [expr {$reach / $dbu}]]
if {$missed > 0 || $flops == 0} {
  fail "$message: $missed out of reach"
} else {
  pass $message
}

# --------------------------------------------------------------------------
# List for the hand-off
# --------------------------------------------------------------------------

if {[info exists ::env(CHECK_LIST)] && $::env(CHECK_LIST) ne ""} {
  set handle [open $::env(CHECK_LIST) w]
  puts $handle "instance,cluster,kind,master,x_um,y_um"
  puts $handle [join [lsort $listing] "\n"]
  close $handle
  note "list of [llength $listing] spare cells in $::env(CHECK_LIST)"
}

puts "$failures failures"
if {$failures > 0} {
  exit 1
}
