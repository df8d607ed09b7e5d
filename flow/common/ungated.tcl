# ==========================================================================
# ungated.tcl
# Whether a clock net reaches the root without a gate
# ==========================================================================

# Follows buffers and inverters up the tree. A net behind a clock gate, or
# any other driver, does not count as ungated.
proc hb_ungated_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set input $term
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
