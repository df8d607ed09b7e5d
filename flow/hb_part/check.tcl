# ==========================================================================
# check.tcl
# Constraint, macro and supply checks of a placed partition
# ==========================================================================
# STAGE_DB names the database, CHECK_SDC the mode's constraints and
# SLOW_LIB_FILES the views. Ends with "check.tcl: pass" or a list of faults.

set faults {}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Constraints that match nothing
# --------------------------------------------------------------------------

# Each query of the SDC that finds nothing, without -quiet, is a fault
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query check_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [check_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename check_$query $query
}
foreach item $unmatched {
  lappend faults "$::env(CHECK_SDC) matches nothing: $item"
}

# --------------------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There*" $line]} continue
  lappend faults "unconstrained endpoint: $line"
}

# --------------------------------------------------------------------------
# Macro placement
# --------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "macro $name is [$inst getOrient], where N or FS is allowed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# The opening between the left column and the calibration table
set left_edge 0
set right_edge [$core xMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    set right_edge [expr {min($right_edge, [$box xMin])}]
  } else {
    set left_edge [expr {max($left_edge, [$box xMax])}]
  }
}
set opening [expr {($right_edge - $left_edge) / double($dbu)}]
if {$opening < 120.0} {
  lappend faults "opening between the columns is $opening um, under 120"
}

if {[catch {check_placement} message]} {
  lappend faults "check_placement: $message"
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$term getMTerm] getSigType]} {
        incr unconnected
        if {$unconnected <= 10} {
          lappend faults "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
}
if {$unconnected > 10} {
  lappend faults "[expr {$unconnected - 10}] more supply pins off their nets"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend faults "power grid $net_name: $message"
  }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

puts "check.tcl: [llength $macros] macros, opening [format %.1f $opening] um, $::env(CHECK_SDC)"
if {[llength $faults]} {
  foreach fault $faults {
    puts "check.tcl: FAIL $fault"
  }
  exit 1
}
puts "check.tcl: pass"
