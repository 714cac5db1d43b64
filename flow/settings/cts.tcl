# Clock tree settings

set placed_database $::flow_build/8_detail_place.odb

# the buffer put at each port that has none
set port_buffer BUFx4_ASAP7_75t_L

# tree cells: LVT, strong enough for the M5 trunks
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30

# a trunk buffer whose loads see more than this (ps, slow corner, wire estimate) takes the
# next larger tree cell, which leaves room for extraction below the 60 ps limit, unless the
# skew or the port-register spread (ps) then passes both its bound and its built figure
set clock_trunk_slew 50
set clock_skew_bound 28.8
set clock_port_spread_bound 12.0

# SRAM clocks arrive this far (ps, slow corner) ahead of the registers that launch into
# them, within the tolerance
set sram_clock_lead 80
set sram_clock_tolerance 10
# the tree stage keeps each lead this far (ps) inside the tolerance on the wire estimate
set sram_clock_guard 0
# The SRAM tree's cells are SLVT: in the compact outline the register tree is shorter (about
# 256 ps of insertion at SS against 265 and more in release 2.2), and with LVT cells the SRAM
# pins led by only 68.6 to 77.4 ps, under the tolerance. The faster tree leads by more, and
# the delay stages below then bring it back into the window.
set sram_root_buffer BUFx12f_ASAP7_75t_SL
set sram_clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set sram_delay_buffer BUFx4_ASAP7_75t_L
# delay cells that may stand at an SRAM gate's clock pin
set sram_gate_delay_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# axil_clk is balanced to the mean core_clk insertion within this much (ps)
set axil_balance_tolerance 10
set axil_delay_buffer BUFx4_ASAP7_75t_L

# repair after the tree (ps)
set cts_setup_margin 10
set cts_hold_margin 5
