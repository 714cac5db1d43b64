rtl/kura_pkg.sv
rtl/clock_gate.sv
rtl/cmul15.sv
rtl/ifft_twiddle_rom32.sv
rtl/ifft_butterfly.sv
rtl/ifft_twiddle32.sv
rtl/ifft_twiddle8.sv
rtl/ifft_reorder.sv
rtl/ifft32.sv
tb/cells/ICGx2_ASAP7_75t_L.v
tests/unit/ifft/tb_ifft32.sv
