# ==========================================================================
# spare_cells.tcl
# Contents of one spare-cell cluster
# ==========================================================================

# Master and count, flip-flops first. The cluster's tie-low cells come on
# top, one for every HB_SPARE_TIE_FANOUT inputs.
set spare_cells {
  sg13g2_sdfrbpq_1 2  sg13g2_mux2_1 1  sg13g2_antennanp 1
  sg13g2_xor2_1 1  sg13g2_xnor2_1 1  sg13g2_buf_8 1  sg13g2_nand2_1 2
  sg13g2_nor2_1 2  sg13g2_inv_1 2  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1
  sg13g2_tiehi 1  sg13g2_tielo 1
}
set spare_tie_fanout 7

# Short kind names, which the instance names carry
proc spare_kind {master_name} {
  regsub {^sg13g2_} $master_name {} kind
  regsub {_\d+$} $kind {} kind
  switch -- $kind {
    sdfrbpq   { return dff }
    antennanp { return diode }
    default   { return $kind }
  }
}
