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
