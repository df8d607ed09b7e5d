# ==========================================================================
# route.tcl
# ECO routing of the touched nets, then fill
# ==========================================================================
# ECO_OUT holds eco_1_netlist.odb and touched_nets.txt from netlist.tcl.
# ECO_LIBS, ECO_SDC and PLATFORM_DIR time the routing. RESULTS_DIR gets
# 5_route.odb for the flow's finishing steps. ECO_THREADS is pinned, so
# that a run repeats exactly.

set_thread_count $::env(ECO_THREADS)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_OUT)/eco_1_netlist.odb
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Wires of the touched nets
# --------------------------------------------------------------------------

# A net whose pins changed loses its wires and is routed anew. All other
# wires stay, though the router may move them to make way.
set channel [open $::env(ECO_OUT)/touched_nets.txt r]
set names [split [string trim [read $channel]] "\n"]
close $channel

set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route.tcl: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "route.tcl: wires of $destroyed of [llength $names] touched nets removed"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

source flow/common/layers.tcl

global_route -congestion_report_file $::env(ECO_OUT)/congestion.rpt
write_db $::env(ECO_OUT)/eco_2_grt.odb

detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1
write_db $::env(ECO_OUT)/eco_3_route.odb

check_antennas -report_file $::env(ECO_OUT)/antennas.rpt

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)

# The frozen flow's rule on lone one-site fill cells applies here too. Its
# script ends by saving the database, here as the ECO's own.
proc orfs_write_db {path} {
  write_db $path
}
source flow/common/post_fill.tcl

global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
