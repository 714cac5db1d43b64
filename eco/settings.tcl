# ECO 1 settings

# pin moves on release 1.0's routed database: instance, pin, the driver of the net that 1.0
# has on the pin, the driver of the new net (INSTANCE/PIN each) and what the move changes
set eco1_moves {
    _2495_ A {u_core_reset.u_async_select/Y} {u_core_reset.u_sync_select/Y}
        "m_axis_tvalid, the egress take and s_axis_tready fall with core rst_n_sync"
    u_loops._5382_ B {u_core_reset.u_async_select/Y} {u_core_reset.u_sync_select/Y}
        "err_ready falls with core rst_n_sync"
    u_axil._314_ B {u_axil_reset.u_async_select/Y} {u_axil_reset.u_sync_select/Y}
        "s_axil_bvalid falls with axil rst_n_sync"
    u_axil._315_ B {u_axil_reset.u_async_select/Y} {u_axil_reset.u_sync_select/Y}
        "s_axil_rvalid falls with axil rst_n_sync"
    {u_axil.awready_q$_DFF_PN0_} RESETN {u_axil._322_/Y} {u_axil_reset.u_sync_select/Y}
        "s_axil_awready is cleared by axil rst_n_sync"
    {u_axil.wready_q$_DFF_PN0_} RESETN {u_axil._322_/Y} {u_axil_reset.u_sync_select/Y}
        "s_axil_wready is cleared by axil rst_n_sync"
    {u_axil.arready_q$_DFF_PN0_} RESETN {u_axil._322_/Y} {u_axil_reset.u_sync_select/Y}
        "s_axil_arready is cleared by axil rst_n_sync"
    u_framer._2329_ A {u_framer._2262_/Y} {u_framer._3141_/Y}
        "the framer's accept takes the gated port term, not tready_q"
}

# the delay_second-to-port paths (launching clock pin, port)
set eco1_port_paths {
    {u_core_reset.delay_second$_DFF_P_/CLK} s_axis_tready
    {u_core_reset.delay_second$_DFF_P_/CLK} m_axis_tvalid
    {u_core_reset.delay_second$_DFF_P_/CLK} err_ready
    {u_axil_reset.delay_second$_DFF_P_/CLK} s_axil_bvalid
    {u_axil_reset.delay_second$_DFF_P_/CLK} s_axil_rvalid
    {u_axil_reset.delay_second$_DFF_P_/CLK} s_axil_awready
    {u_axil_reset.delay_second$_DFF_P_/CLK} s_axil_wready
    {u_axil_reset.delay_second$_DFF_P_/CLK} s_axil_arready
}

# the AXI4-Lite ready flops' clear pins, timed by recovery and removal
set eco1_clear_pins {
    {u_axil.awready_q$_DFF_PN0_/RESETN}
    {u_axil.wready_q$_DFF_PN0_/RESETN}
    {u_axil.arready_q$_DFF_PN0_/RESETN}
}
