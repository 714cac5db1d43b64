{
 "top": "kura_fcrx",
 "files": [
  "rtl/kura_pkg.sv",
  "rtl/axil_slave.sv",
  "rtl/bin_buffer.sv",
  "rtl/clock_gate.sv",
  "rtl/cmul15.sv",
  "rtl/egress.sv",
  "rtl/extractor.sv",
  "rtl/fft512.sv",
  "rtl/fft_butterfly.sv",
  "rtl/fft_delay_flop.sv",
  "rtl/fft_delay_sram.sv",
  "rtl/fft_position.sv",
  "rtl/fft_stage.sv",
  "rtl/fft_twiddle.sv",
  "rtl/fft_twiddle_rom128.sv",
  "rtl/fft_twiddle_rom32.sv",
  "rtl/fft_twiddle_rom512.sv",
  "rtl/fft_twiddle_rom8.sv",
  "rtl/framer.sv",
  "rtl/ifft32.sv",
  "rtl/ifft_butterfly.sv",
  "rtl/ifft_reorder.sv",
  "rtl/ifft_twiddle32.sv",
  "rtl/ifft_twiddle8.sv",
  "rtl/ifft_twiddle_rom32.sv",
  "rtl/kura_fcrx.sv",
  "rtl/reg_file.sv",
  "rtl/regfile_2p_128x64.sv",
  "rtl/regfile_2p_64x64.sv",
  "rtl/reset_sync.sv",
  "rtl/rot_sine_rom.sv",
  "rtl/rotator.sv",
  "rtl/sram_clock_gate.sv",
  "rtl/sram_sp_256x64.sv",
  "rtl/timing_loops.sv",
  "rtl/window_mult.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.9,
   "target_ns": 0.9
  },
  {
   "port": "axil_clk",
   "period_ns": 1.8,
   "target_ns": 1.8
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axil_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "kura_fcrx_tb",
  "files": [
   "tb/kura_fcrx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +period_ns=0.9",
   "+test=rate +seed=1 +period_ns=0.9",
   "+test=delays +period_ns=0.9",
   "+test=errors +period_ns=0.9",
   "+test=commit +period_ns=0.9",
   "+test=window +period_ns=0.9",
   "+test=over512 +period_ns=0.9",
   "+test=backpressure +seed=2 +period_ns=0.9",
   "+test=registers +period_ns=0.9",
   "+test=resets +domain=core +seed=3 +period_ns=0.9",
   "+test=resets +domain=axil +seed=4 +period_ns=0.9",
   "+test=resets +domain=both +seed=5 +period_ns=0.9"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/fcrx.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_msps",
  "claimed": 750.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
