# ==========================================================================
# route.tcl
# ECO routing of the touched nets, then fill
# ==========================================================================
# ECO_OUT holds eco_2_place.odb and touched_nets.txt from place.tcl.
# ECO_LIBS, ECO_SDC and PLATFORM_DIR time the routing. FILL_CELLS and
# ECO_POST_FILL are the level's fill cells and post-fill hook. RESULTS_DIR
# gets 5_route.odb for the flow's finishing steps, and REPORTS_DIR the
# hook's reports. ECO_THREADS is pinned, so
# that a run repeats exactly.

set_thread_count $::env(ECO_THREADS)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_OUT)/eco_2_place.odb
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
source flow/common/layers.tcl

# --------------------------------------------------------------------------
# Wires of the touched nets
# --------------------------------------------------------------------------

# A net whose pins changed loses its wires and is routed anew in an
# incremental global route. All other wires stay, though the detailed
# router may move them to make way.
global_route -start_incremental
set channel [open $::env(ECO_OUT)/touched_nets.txt r]
set names [split [string trim [read $channel]] "\n"]
close $channel

# Repair can remove a net of the new cones that was listed.
set destroyed 0
set gone 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr gone
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "route.tcl: wires of $destroyed of [llength $names] touched nets removed, $gone nets no longer there"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/congestion.rpt
write_db $::env(ECO_OUT)/eco_3_grt.odb

detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1
write_db $::env(ECO_OUT)/eco_4_route.odb

check_antennas -report_file $::env(ECO_OUT)/antennas.rpt

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)

# The frozen flow's post-fill hook of the level applies here too. The
# common part ends by saving the database, here as the ECO's own.
proc orfs_write_db {path} {
  write_db $path
}
source $::env(ECO_POST_FILL)

global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
