rtl/kura_pkg.sv
rtl/clock_gate.sv
rtl/cmul15.sv
rtl/ifft_twiddle_rom32.sv
rtl/ifft_butterfly.sv
rtl/ifft_twiddle32.sv
rtl/ifft_twiddle8.sv
rtl/ifft_reorder.sv
rtl/ifft32.sv
rtl/reset_sync.sv
rtl/egress.sv
tb/cells/ICGx2_ASAP7_75t_L.v
tb/cells/INVx1_ASAP7_75t_L.v
tb/cells/OR2x2_ASAP7_75t_L.v
tb/cells/AND2x2_ASAP7_75t_L.v
tests/unit/ifft/tb_ifft_egress.sv
