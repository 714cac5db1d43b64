rtl/kura_pkg.sv
rtl/cmul15.sv
rtl/ifft_twiddle8.sv
tests/unit/ifft/tb_ifft_twiddle8.sv
