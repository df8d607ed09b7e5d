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
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$design.lef
  puts "views.tcl: $::env(VIEW_OUT)/$design.lef"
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

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_OUT)/${design}_$::env(VIEW_CORNER).lib
puts "views.tcl: $::env(VIEW_OUT)/${design}_$::env(VIEW_CORNER).lib"
