# ==========================================================================
# pre_cts.tcl
# Memory clock pins off the clock net
# ==========================================================================

# The tree builder gives macros a shallow tree of their own, which clocked
# the SRAMs about 1.5 ns ahead of the registers. Their clock pins leave the
# net here, and post_cts.tcl hangs them on leaves of the register tree.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$term getMTerm] getName]]} continue
    if {[$term getNet] eq "NULL"} continue
    $term disconnect
    incr released
  }
}
puts "pre_cts.tcl: $released memory clock pins taken off the clock net"
