# ==========================================================================
# handoff_netlist.tcl
# Final netlist of a level, with the antenna diodes
# ==========================================================================

# The flow's own netlist leaves out every cell without a function, the
# antenna diodes too, whose pins the SPEF still names. Only cells without
# a signal pin (fill, decap, taps) are left out here.
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set masters {}
foreach instance [$block getInsts] {
  dict set masters [$instance getMaster] 1
}
set physical {}
foreach master [dict keys $masters] {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "handoff_netlist.tcl: $::env(HANDOFF_NETLIST) written without [join [lsort $physical] {, }]"
