# ==========================================================================
# write_def.tcl
# A stage's database as DEF and netlists
# ==========================================================================
# STAGE_DB names the database and STAGE_OUT the stem of the outputs:
# STAGE_OUT.def, STAGE_OUT.v, and STAGE_OUT.equiv.v without the scan outputs.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v

# The RTL drives the scan outputs low, so the equivalence check compares a
# copy without them.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match {scan_out*} [$term getName]]} {
    set net [$term getNet]
    odb::dbBTerm_destroy $term
  }
}
write_verilog $::env(STAGE_OUT).equiv.v
puts "write_def.tcl: $::env(STAGE_OUT).def written"
