# ==========================================================================
# views.tcl
# Abstract and timing view of a hardened level
# ==========================================================================
# STAGE_DB names the final database and VIEW_OUT the folder. With
# VIEW_CORNER, VIEW_LIBS and VIEW_SDC set, the corner's Liberty view is
# written, otherwise the LEF abstract.

set design [expr {[info exists ::env(VIEW_DESIGN)] ? $::env(VIEW_DESIGN) : "hb_part"}]

# --------------------------------------------------------------------------
# LEF abstract
# --------------------------------------------------------------------------

if {![info exists ::env(VIEW_CORNER)]} {
  read_db $::env(STAGE_DB)
  set lef_file $::env(VIEW_OUT)/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The abstract blocks the die's bounding box on every layer. TopMetal2
  # belongs to the chip, and the block's notch must stay free for the
  # serializer, so the obstructions are cut to the die outline and TopMetal2
  # loses them. The outline is split into bands between its corners' y.
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set ys {}
  foreach point $points {
    lappend ys [lindex $point 1]
  }
  set ys [lsort -integer -unique $ys]
  set outline_rects {}
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set y0 [lindex $ys $i]
    set y1 [lindex $ys [expr {$i + 1}]]
    set middle [expr {($y0 + $y1) / 2.0}]
    set crossings {}
    set count [llength $points]
    for {set j 0} {$j < $count} {incr j} {
      lassign [lindex $points $j] ax ay
      lassign [lindex $points [expr {($j + 1) % $count}]] bx by
      if {$ax == $bx && $middle > min($ay, $by) && $middle < max($ay, $by)} {
        lappend crossings $ax
      }
    }
    set crossings [lsort -integer $crossings]
    foreach {x0 x1} $crossings {
      lappend outline_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
  }

  set die [$block getDieArea]
  set full_rect [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set handle [open $lef_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set in_obs 0
  set layer ""
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [string trim $line] eq "END"} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      if {$layer ne "TopMetal2"} {
        lappend kept $line
      }
      continue
    }
    if {$in_obs && $layer eq "TopMetal2"} {
      continue
    }
    if {$in_obs && [string trim $line] eq $full_rect} {
      lappend kept {*}$outline_rects
      continue
    }
    lappend kept $line
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts "views.tcl: $lef_file, obstructions cut to [llength $outline_rects] outline rectangles"
  exit
}

# --------------------------------------------------------------------------
# Timing view of one corner
# --------------------------------------------------------------------------

# One corner a session. With several loaded, every view took the slow
# corner's clock-to-output, which hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# The port drivers stay out of the view, because write_timing_model counts
# the driving cell into every arc. The top times its own drivers.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The parasitics are those that sign-off extracts and times at this corner
# (max RC at slow, min RC at fast). Views from the layout tool's own
# extraction, which has about 4 times less wire resistance, were up to
# 80 ps optimistic on hold at the inputs against the extracted netlist.
if {![file readable $::env(VIEW_SPEF)]} {
  error "views.tcl: no parasitics $::env(VIEW_SPEF)"
}
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_OUT)/${design}_$::env(VIEW_CORNER).lib
puts "views.tcl: $::env(VIEW_OUT)/${design}_$::env(VIEW_CORNER).lib"
