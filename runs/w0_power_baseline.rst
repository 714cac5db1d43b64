===========================================
Run w0: power baseline of release 2.0
===========================================

Run w0 is ``make power-table`` on the power check of run g9, the release run of 2.0 on commit 32aa066. Its
final DEF (sha256 87479f0e...) is that of run g4, so the figures are g4's. The table is the "before" column of
every later comparison in release 2.1.

The power check simulates the workload (``test=workload``, ``period_ns=0.9``) on the final netlist at the typical
corner and counts the activity of every clock pin. The script adds the specification's fixed 4 mW for each SRAM
(``[power] macro_mw`` in the limits) and checks that its total equals the check's ``power_mw``.

By class
========

.. list-table::
   :header-rows: 1
   :widths: 40 12

   * - Class
     - mW
   * - SRAM clock pins
     - 36.00
   * - Other SRAM power (the fixed 36.0 and switching)
     - 36.05
   * - Scan flops (14,128)
     - 17.98
   * - Clock gates (287)
     - 0.34
   * - Clock buffers and inverters
     - 6.99
   * - Other logic
     - 12.35
   * - Leakage
     - 1.31
   * - Total
     - 111.01

The SRAM clock pins take their figure from the Liberty's energy of 1.345 pJ on each edge of a clock pin, charged
whether or not the SRAM is selected: 3.0 mW for each of the 12 pins at 1.11 GHz. Each other input pin of a macro
carries 0.013 pJ a transition, which is counted in the same row. Other logic holds 7 non-scan flops (the reset
synchronizers' cells with an asynchronous clear).

By unit
=======

.. list-table::
   :header-rows: 1
   :widths: 40 12 12

   * - Unit
     - mW
     - of it SRAMs, fixed 4 mW included
   * - Long FFT (u_fft)
     - 47.18
     - 30.43
   * - Framer (u_framer)
     - 29.12
     - 28.51
   * - Bin buffer (u_bins)
     - 14.38
     - 14.26
   * - Clock tree
     - 7.00
     -
   * - Short IFFT (u_ifft)
     - 6.86
     -
   * - Rotator (u_rotator)
     - 2.79
     -
   * - Top level (port, repair and hold buffers)
     - 1.75
     -
   * - Extractor (u_extractor)
     - 1.13
     -
   * - Timing loops, registers, egress, AXI4-Lite, resets
     - 0.80
     -

For each SRAM
=============

.. list-table::
   :header-rows: 1
   :widths: 50 20 10 10 10

   * - SRAM
     - Cell
     - Liberty internal
     - Leakage
     - Total with 4 mW
   * - u_bins.u_half0
     - fakeram_256x64
     - 2.999
     - 0.129
     - 7.131
   * - u_bins.u_half1
     - fakeram_256x64
     - 2.999
     - 0.129
     - 7.133
   * - u_fft.u_stage1 (128 words)
     - fakeregfile_128x64
     - 6.007
     - 0.129
     - 10.140
   * - u_fft.u_stage2 (64 words)
     - fakeregfile_64x64
     - 6.007
     - 0.129
     - 10.147
   * - u_fft.u_stage3 (64 words)
     - fakeregfile_64x64
     - 6.007
     - 0.129
     - 10.139
   * - u_framer antenna 0 to 3
     - fakeram_256x64
     - 2.995 each
     - 0.129
     - 7.125 to 7.131

Switching at the SRAM pins is 2 to 11 uW per macro and is left out of this table. Every SRAM clock pin sees every
core_clk edge today, so the Liberty internal power is the same for every macro of a kind whatever its accesses.

By clock gate
=============

The flops were grouped by the clock gate at the root of their clock net in the final netlist of run g4, and each
gate's open share was read from the power check's activity (its GCLK toggle rate against core_clk's). The analysis
script is not part of the flow, so only its result is kept here.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12

   * - Clock of the flops
     - Flops
     - Gates
   * - Gate open in every cycle of the workload
     - 7,736
     - 20
   * - Gate open in 10 to 99% of cycles
     - 422
     - 14
   * - Gate open in under 10% of cycles
     - 5,589
     - 253
   * - No gate, core_clk
     - 365
     -
   * - No gate, axil_clk
     - 16
     -

The 20 gates that never close are the long FFT's stage and twiddle gates, the short IFFT's, the rotator's, the
window multiply's, the framer's output stream and the extractor's and bin buffer's control. These units run in every
cycle of the workload, so their flops (about 2.1 uW each, 16 mW in all) are busy, not idle. Of the 365 flops on the
ungated core_clk, about 210 are the timing loops' two update stages and their result register, which take a word
only when an error word arrives, and the workload sends none. They are the one idle bank that is clocked in every
cycle. In the banks that never close, 493 further flops toggle in under 0.2% of cycles, scattered over small control
registers of a few bits each, and are left alone.

The long FFT's flop delay lines
===============================

The flop delay lines of stages 4 to 8 hold 31, 15, 7, 3 and 1 samples of 32 bits, 1,824 flops that shift in every
cycle, about 3.9 mW at 2.1 uW a flop. A circular buffer would clock only the word being written, which would save
about 2.0 mW in stage 4 and 0.9 mW in stage 5, but each line needs a read multiplexer as wide as itself. With
AO222x2 cells (0.175 um\ :sup:`2`, three inputs each) a 31-to-1 multiplexer is about 15 cells a bit, 84 um\ :sup:`2`
for stage 4's 32 bits, and stage 5's 15-to-1 another 39 um\ :sup:`2`, before the write decoders and the word gates.
That is more than the 94 um\ :sup:`2` that the area ceiling of 14,760 um\ :sup:`2` leaves above release 2.0, so the
delay lines are not changed. This is an estimate from cell areas, and no such structure was built.
