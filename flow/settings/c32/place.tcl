# Placement settings of kura_fcrx_c32

# The first placement (run k1) moved the register file's context arrays, the shadow and active
# words of all 32 contexts (1,152 flops and their 32 clock gates), into the top arm west of the
# framer row, with the extractor's context selection beside them. The loops' per-user state,
# 3,000 cells more than at 16 users, fills the bottom arm's west end under them, and the IFFT
# the rows between. The arrays are written a word at a time from the register interface and
# read through the selection, so the 576 bits of ctx_active stay inside the top arm and only one
# context's 18 bits reach the extractor's datapath. The floorplan check holds this by query.
set west_arm_state {u_regs.active* u_regs.g_context*}
set west_arm_share 0.85
