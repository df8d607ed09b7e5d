# ==========================================================================
# hb_top.registers
# Block registers whose next state the patch changes
# ==========================================================================

u_time_base.sync_error_count[0:15]$_DFFE_PP0P_
u_framer.buffer_dropped_count[0:15]$_DFF_PP0_
u_framer.lost_count[0:15]$_DFF_PP0_
