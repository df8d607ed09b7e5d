# ==========================================================================
# spares_hold.tcl
# Spare flip-flops held once the tree is built
# ==========================================================================

# The tree builder cannot reconnect a do-not-touch sink, so the spare
# flip-flops stay free until their clock pins sit on its leaves.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  incr held
}
puts "spares_hold.tcl: $held spare flip-flops held"
