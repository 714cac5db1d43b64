rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/egress.sv
tb/cells/ICGx2_ASAP7_75t_L.v
tests/unit/ifft/tb_egress.sv
