# ==========================================================================
# hb_part.registers
# Partition registers whose next state the patch changes
# ==========================================================================
# The nine counters of hb_part_cfg are one 144-bit register, 16 bits a
# counter. Counters 4 (pileup) and 5 (hits) keep wrapping and are left out.

u_cfg.total[0:63]$_DFF_PN0_
u_cfg.total[96:143]$_DFF_PN0_
