# ==========================================================================
# netlist.tcl
# ECO netlist edit and placement on a routed database
# ==========================================================================
# ECO_START: the frozen routed database. ECO_PATCH: the cones of cones.py.
# ECO_OUT: folder of eco_1_netlist.odb, the lists of cells and nets, and
# the spans that swept cells left.

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# The patch's commands fill these
set sequential [dict create]
set patch_nets {}
set patch_cells {}
set patch_targets {}
proc eco_sequential {masters} {
  foreach master $masters {
    dict set ::sequential $master 1
  }
}
proc eco_net {name kind args} {
  lappend ::patch_nets [list $name $kind {*}$args]
}
proc eco_cell {name master pins} {
  lappend ::patch_cells [list $name $master $pins]
}
proc eco_target {inst pin net} {
  lappend ::patch_targets [list $inst $pin $net]
}
source $::env(ECO_PATCH)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "netlist.tcl: no instance $name in the routed database"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![dict exists $::sequential [$master getName]]}]
}

# An antenna diode is no load: a net that feeds only diodes is dead.
proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  return $loads
}

# --------------------------------------------------------------------------
# Old cones
# --------------------------------------------------------------------------

# Every logic cell behind the changed registers' D pins, up to registers,
# clock gates, macros and ports. Cells that also serve other logic stay
# once the sweep below finds their outputs still read.
set old_cone [dict create]
set pending {}
foreach target $patch_targets {
  lassign $target name pin
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net ne "NULL"} {
    lappend pending $net
  }
}
set seen_nets [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen_nets [$net getName]]} continue
  dict set seen_nets [$net getName] 1
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {![is_logic $inst] || [dict exists $old_cone [$inst getName]]} continue
  dict set old_cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
puts "netlist.tcl: [dict size $old_cone] cells in the old cones"

# --------------------------------------------------------------------------
# New cones
# --------------------------------------------------------------------------

set touched_nets [dict create]
set net_map [dict create]
foreach entry $patch_nets {
  lassign $entry name kind where pin
  switch $kind {
    new {
      set net [odb::dbNet_create $block "eco_net_[dict size $net_map]"]
    }
    port {
      # The frozen flow buffers its input ports, and a new load on the
      # port's own net would bypass that buffer.
      error "netlist.tcl: cone leaf at input port $where, which this edit does not map"
    }
    pin {
      set iterm [[find_inst $where] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_net_[dict size $net_map]"]
        $iterm connect $net
      }
    }
  }
  dict set net_map $name $net
  dict set touched_nets [$net getName] $net
}

set added {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "netlist.tcl: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net_name} $pins {
    [$inst findITerm $pin] connect [dict get $net_map $net_name]
  }
  lappend added $inst
}

# The registers' D pins move to the new cones
foreach target $patch_targets {
  lassign $target name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set touched_nets [$old_net getName] $old_net
  }
  $iterm disconnect
  $iterm connect [dict get $net_map $net_name]
}

# --------------------------------------------------------------------------
# Sweep
# --------------------------------------------------------------------------

# Old cells whose outputs nobody reads go, until none is left. Their places
# are kept as room for the new cells.
set removed {}
set freed {}
set swept 1
while {$swept} {
  set swept 0
  dict for {name inst} $old_cone {
    set read 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
        set read 1
      }
    }
    if {$read} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }

    # Diodes on the dead outputs go with the cell
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set diode [$load getInst]
        if {[[$diode getMaster] getType] ne "CORE_ANTENNACELL"} continue
        lappend removed [list logic [$diode getName] [[$diode getMaster] getName]]
        set box [$diode getBBox]
        lappend freed [list [$box xMin] [$box yMin] [$box xMax]]
        odb::dbInst_destroy $diode
      }
    }
    lappend removed [list logic $name [[$inst getMaster] getName]]
    set box [$inst getBBox]
    lappend freed [list [$box xMin] [$box yMin] [$box xMax]]
    odb::dbInst_destroy $inst
    dict unset old_cone $name
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
      } else {
        dict set touched_nets [$net getName] $net
      }
    }
    set swept 1
  }
}
puts "netlist.tcl: [llength $removed] old cells swept, [llength $added] new cells"


# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell goes to the mean place of the cells it connects to; cells
# among new cells only follow their neighbours over a few rounds.
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set position [dict create]
for {set round 0} {$round < 12} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $new_names [$other_inst getName]]} {
          if {![dict exists $position [$other_inst getName]]} continue
          lassign [dict get $position [$other_inst getName]] x y
        } else {
          lassign [center $other_inst] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# The places are rough; eco/place.tcl repairs and legalizes
foreach inst $added {
  if {[dict exists $position [$inst getName]]} {
    $inst setLocation {*}[dict get $position [$inst getName]]
  } else {
    set die [$block getDieArea]
    $inst setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]
  }
  $inst setPlacementStatus PLACED
}

global_connect

# --------------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------------

file mkdir $::env(ECO_OUT)
write_db $::env(ECO_OUT)/eco_1_netlist.odb

set channel [open $::env(ECO_OUT)/removed.txt w]
foreach entry $removed {
  puts $channel [join $entry "\t"]
}
close $channel

set channel [open $::env(ECO_OUT)/freed.txt w]
foreach span $freed {
  puts $channel [join $span "\t"]
}
close $channel

set channel [open $::env(ECO_OUT)/touched_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  puts $channel $name
}
close $channel
puts "netlist.tcl: [dict size $touched_nets] nets touched"
