rtl/kura_pkg.sv
tb/cells/ICGx2_ASAP7_75t_L.v
tb/cells/ICGx8DC_ASAP7_75t_L.v
rtl/clock_gate.sv
rtl/sram_clock_gate.sv
rtl/cmul15.sv
rtl/regfile_2p_128x64.sv
rtl/regfile_2p_64x64.sv
rtl/fft_position.sv
rtl/fft_butterfly.sv
rtl/fft_delay_flop.sv
rtl/fft_delay_sram.sv
rtl/fft_stage.sv
rtl/fft_twiddle_rom512.sv
rtl/fft_twiddle_rom128.sv
rtl/fft_twiddle_rom32.sv
rtl/fft_twiddle_rom8.sv
rtl/fft_twiddle.sv
rtl/fft512.sv
macros/fakeregfile_128x64.v
macros/fakeregfile_64x64.v
tests/unit/fft512/tb_fft512.sv
