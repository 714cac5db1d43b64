# ECO 2 settings

# Existing nets that the new cells read, each named by its driver pin and checked against
# its source through buffers and inverters: driver, source pin, whether the way inverts,
# and what the net carries.
set eco2_sources {
    u_regs._08764_/Y u_regs._08764_/Y 0 "window_write"
    rebuffer3128/Y u_core_reset.u_sync_select/Y 0 "rst_n_sync of the core domain"
    rebuffer3176/Y u_core_reset.u_sync_select/Y 1 "the complement of rst_n_sync"
    u_regs._06848_/Y u_regs._06847_/Y 1 "no block boundary: the complement of blk_sync | extractor_idle"
}

# New cells: instance, master, pins and their nets, and what the cell does. A net given as
# INSTANCE/PIN is the existing net on that driver; any other name is a new net. The flops
# carry the names that synthesis gives the patched RTL. Their CLK, SE and SI pins are
# connected by the stage: the nearest register-tree leaf, the scan enable and the chain.
set eco2_cells {
    {u_regs.window_age\[0\]$_DFFE_PP_} SDFHx1_ASAP7_75t_L
        {D u_regs.window_age0_next QN u_regs.window_age0_n}
        "window_age[0], shown inverted on QN"
    {u_regs.window_age\[1\]$_DFFE_PP_} SDFHx1_ASAP7_75t_L
        {D u_regs.window_age1_next QN u_regs.window_age1_n}
        "window_age[1], shown inverted on QN"
    {u_regs.window_seen$_DFF_P_} SDFHx1_ASAP7_75t_L
        {D u_regs.window_seen_next QN u_regs.window_seen_n}
        "window_seen, shown inverted on QN"
    u_regs.eco2_age0 INVx1_ASAP7_75t_L
        {A u_regs.window_age0_n Y u_regs.window_age0}
        "window_age[0] itself, for the count and the wait term"
    u_regs.eco2_age0_next AOI21x1_ASAP7_75t_L
        {A1 u_regs.window_age0 A2 u_regs.window_age1_n B u_regs._08764_/Y Y u_regs.window_age0_next}
        "next window_age[0]: 0 on a take, else the complement of age0 & !age1, so that 3 holds"
    u_regs.eco2_age1_next AOI21x1_ASAP7_75t_L
        {A1 u_regs.window_age0_n A2 u_regs.window_age1_n B u_regs._08764_/Y Y u_regs.window_age1_next}
        "next window_age[1]: 0 on a take, else age1 | age0"
    u_regs.eco2_seen_next AOI21x1_ASAP7_75t_L
        {A1 u_regs.window_seen_n A2 u_regs._06848_/Y B u_regs._08764_/Y Y u_regs.window_seen_next}
        "next window_seen: 0 on a take, else seen | boundary"
    u_regs.eco2_wait OA211x2_ASAP7_75t_L
        {A1 u_regs.window_age0 A2 u_regs.window_seen_n B rebuffer3128/Y C u_regs._06848_/Y Y u_regs.window_wait}
        "out of reset with no boundary now, and at E none seen since the take"
    u_regs.eco2_keep AO211x2_ASAP7_75t_L
        {A1 rebuffer3176/Y A2 u_regs.window_age0_n B u_regs.window_age1_n C u_regs.window_wait Y u_regs.window_keep}
        "a held write stays: before E, at E in reset, or waiting for a boundary"
    u_regs.eco2_apply INVx1_ASAP7_75t_L
        {A u_regs.window_keep Y u_regs.window_apply}
        "a held write is applied now"
}

# Existing pins that move: instance, pin, the driver of the net that 2.1 has on the pin,
# the new net, and what the move changes. apply_window keeps its AND gate (u_regs._06849_),
# whose output feeds the 128 entry gates' decoders unchanged.
set eco2_moves {
    u_regs._06849_ B u_regs._06847_/Y u_regs.window_apply
        "apply_window is window_pending and the new apply term, not window_pending and a boundary"
    u_regs._08791_ A2 u_regs._06848_/Y u_regs.window_keep
        "window_pending is cleared when its write is applied, so it holds while the write is kept"
}

# Fillers are taken out in this box around the new cells' seeds (um each way), so that
# placement finds free sites there; the rows are filled again afterwards.
set eco2_filler_window 6.0

# The ECO's own targets, which sign-off's [[goal]] entries repeat. Ten cells are added: the
# three flops and seven gates. Eight existing nets change pins: the boundary net and its
# complement, window_write, rst_n_sync and its complement, the clock leaf, the scan enable
# net and the broken chain link. The ten new nets are routed for the first time. The router
# may move up to ten neighbours in the crowded rows around the register file.
set eco2_cells_added_max 10
set eco2_nets_rerouted_max 28

# hold margin for the new flops' inputs at the fast corner (ps); below it a buffer is added
set eco2_hold_margin 5

# pins of 2.1 that the new paths pass or end at, for the path check on extracted parasitics
set eco2_apply_pin u_regs._06849_/Y
set eco2_pending_pin {u_regs.window_pending$_SDFFE_PP0P_/D}
set eco2_reset_pin {u_core_reset.delay_second$_DFF_P_/CLK}
set eco2_boundary_pin u_regs._06848_/Y
set eco2_table_gates 128
set eco2_asynchronous_ports {core_rst_n axil_rst_n}

# the table's entry gate of one weight
proc eco2_table_gate {index} {
    return "u_regs.g_weight\\\[$index\\\].u_gate_entry.u_icg"
}
