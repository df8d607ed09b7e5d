{
 "top": "hb_top",
 "files": [
  "build/eco/src/rtl/common/hb_clock_gate.sv",
  "build/eco/src/rtl/common/hb_reset_sync.sv",
  "build/eco/src/rtl/common/hb_sram_1p_1024x32.sv",
  "build/eco/src/rtl/common/hb_sram_2p_256x32.sv",
  "build/eco/src/rtl/common/hb_sram_2p_512x32.sv",
  "build/eco/src/rtl/common/hb_sync.sv",
  "build/eco/src/rtl/part/hb_part.sv",
  "build/eco/src/rtl/part/hb_part_calendar.sv",
  "build/eco/src/rtl/part/hb_part_calib.sv",
  "build/eco/src/rtl/part/hb_part_cfg.sv",
  "build/eco/src/rtl/part/hb_part_intake.sv",
  "build/eco/src/rtl/part/hb_part_pair.sv",
  "build/eco/src/rtl/part/hb_part_release.sv",
  "build/eco/src/rtl/part/hb_part_timebase.sv",
  "build/eco/src/rtl/part/hb_part_walk.sv",
  "build/eco/src/rtl/top/hb_apb_port.sv",
  "build/eco/src/rtl/top/hb_cluster.sv",
  "build/eco/src/rtl/top/hb_core_registers.sv",
  "build/eco/src/rtl/top/hb_crc.sv",
  "build/eco/src/rtl/top/hb_framer.sv",
  "build/eco/src/rtl/top/hb_hit_link.sv",
  "build/eco/src/rtl/top/hb_merge.sv",
  "build/eco/src/rtl/top/hb_merge_stream.sv",
  "build/eco/src/rtl/top/hb_output_buffer.sv",
  "build/eco/src/rtl/top/hb_time_base.sv",
  "build/eco/src/rtl/top/hb_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 9.6,
   "target_ns": 9.6
  },
  {
   "port": "pclk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "hb_top_tb",
  "files": [
   "build/eco/src/tb/hb_model_pkg.sv",
   "build/eco/src/tb/hb_top_model_pkg.sv",
   "build/eco/src/tb/hb_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=random_load",
   "+test=link_stall",
   "+test=sync",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=registers",
   "+test=cluster",
   "+test=trailing",
   "+test=cluster_ring",
   "+test=boundary",
   "+test=saturate"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/src/tb/hb_top_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_1024x32_c2_bm_bist",
  "hb_part"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/hb_top/config.mk",
  "sdc": [
   "constraints/hb_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_hit_rate_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Sampling FEE and trigger-less DAQ for the J-PET scanner, sections 2.1 and 2.2"
  ]
 }
}
