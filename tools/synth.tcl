# ==========================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# ==========================================================================
#
# gatesyn tools/synth.tcl TOP FILELIST SDC OUT_DIR [BLACKBOX ..]
# Kit views come from KIT_DIR (build/kit by default). A black box gets its
# timing from OUT_DIR/../views/BLACKBOX_slow.lib when that view exists.

lassign $argv top file_list sdc_file out_dir
set black_boxes [lrange $argv 4 end]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
file mkdir $out_dir

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Cells first, since the first library sets the units
read_liberty $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $kit_dir/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]] {
  read_liberty $lib
}
foreach box $black_boxes {
  set view [file join [file dirname $out_dir] .. $box views ${box}_slow.lib]
  if {[file exists $view]} {
    read_liberty $view
  }
}

read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit_dir/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}

# Scan flops come in at layout, delay cells at hold repair
set_dont_use {
  sg13g2_sdf*
  sg13g2_dlygate*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_antennanp
  sg13g2_decap*
  sg13g2_fill*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

set sources {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources $line
}
close $list_channel

set rtl_options [list -top $top]
foreach box $black_boxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# Registers keep their names and stay one for one with the RTL, so that the
# sign-off check of the RTL and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 6}]

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The outputs of the reset synchronizers stay as nets. Optimized into their
# loads, the test-mode choice was once built with a consensus term, through
# which the reset pin reached every core register and clock gate in
# functional mode, past the synchronizer.
set reset_outputs [get_nets -quiet -hierarchical *reset_sync.sync_rst_n]
if {[llength $reset_outputs]} {
  set_dont_touch $reset_outputs
}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
