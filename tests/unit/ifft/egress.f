rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/egress.sv
tb/cells/ICGx2_ASAP7_75t_L.v
tb/cells/INVx1_ASAP7_75t_L.v
tb/cells/OR2x2_ASAP7_75t_L.v
tb/cells/AND2x2_ASAP7_75t_L.v
tests/unit/ifft/tb_egress.sv
