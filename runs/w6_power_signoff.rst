================================================
Run w6: sign-off of release 2.1 at 87.84 mW
================================================

``signoff run signoff/kura_fcrx_900ps.toml --record`` ran whole on the layout of run w5 (the flow of commit
b5d202d, unchanged at f82edd0 and later) and gave SIGNOFF PASS with 28 checks passed and 6 not applicable (frozen,
antenna, rebuilt, levels, faults and record), in 27 minutes. The project's own checks of ``make signoff`` passed on
the same layout: the clock report in both modes, the SLVT share, the scan flush of 16 chains, the four-state reset,
the backend self-test, the port paths, the slice report, the floorplan check and the placed self-test (14 of 14).

::

    PASS  power        4 of 4 items passed, 1406 s
    PASS  rtl          7 of 7 items passed, 1410 s
    PASS  ir           2 of 2 items passed, 1642 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS kura_fcrx_900ps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Goals and figures
=================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - 2.0 (run g4)
     - 2.1 (run w6)
   * - power_mw
     - at most 95.0
     - 111.01
     - 87.84
   * - bench_msps, grade_msps
     - 750, 833
     - 750.0, 833.3
     - 750.0, 833.3
   * - die_area_um2
     - at most 34,000
     - 33,804
     - 33,804
   * - Setup at SS, func and shift
     - 0 or more
     - +65.8, +282.2 ps
     - +39.0, +263.8 ps
   * - Hold, worst corner
     - 0 or more
     - +9.5 ps (FF)
     - +6.9 ps (FF)
   * - Static IR drop
     - at most 3%
     - 1.56%
     - 1.15% (8.0 mV)
   * - Placed cells (synthesized)
     - at most 106,000
     - 62,125 (57,495)
     - 63,513 (57,454)
   * - SLVT share
     - at most 28%
     - 13.8%
     - 10.6%
   * - core_clk skew, port registers from the mean, SS
     - 
     - 28.8, 12.0 ps
     - 28.0, 12.5 ps
   * - Mutants caught, all and control
     - 85%, 70%
     - 96.7%, 100%
     - 96.7%, 100%
   * - Lines and branches covered
     - 90%
     - 100%, 100%
     - 100%, 100%

Power before and after
======================

``make power-table`` on this run, against run w0:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14

   * - Class
     - w0 (2.0)
     - w6 (2.1)
     - Change
   * - SRAM clock pins
     - 36.00
     - 13.99
     - -22.01
   * - Other SRAM power
     - 36.05
     - 36.05
     - 0.00
   * - Scan flops
     - 17.98
     - 17.62
     - -0.36
   * - Clock gates
     - 0.34
     - 0.45
     - +0.11
   * - Clock buffers and inverters
     - 6.99
     - 6.28
     - -0.71
   * - Other logic
     - 12.35
     - 12.17
     - -0.18
   * - Leakage
     - 1.31
     - 1.29
     - -0.02
   * - Total
     - 111.01
     - 87.84
     - -23.17

By unit the long FFT fell from 47.18 to 38.00 mW, the framer from 29.12 to 19.04, the bin buffer from 14.38 to 11.46,
the clock tree from 7.00 to 6.28 and the timing loops from 0.37 to 0.06. Each framer SRAM now takes 0.46 to 0.48 mW
of Liberty power, each long-FFT register file 3.02 mW and each bin-buffer half 1.53 mW, against 2.99, 6.01 and 3.00
mW. The SRAM clock pins' saving rests on the kit's abstract views, which charge every clock edge alike whether the
SRAM is selected or not, so on compiled memories it would be smaller.

Other checks of note
====================

* The SRAM clock pins lead their launching registers by 74.9 to 86.2 ps at SS and 46.7 to 52.1 ps at FF (clock
  report), and their slew is at most 44.0 ps at SS. Hold passes at every SRAM input at FF in sign-off's slack check.
* The RTL check rests 1,118 of 43,385 compare points on 20,000 random cycles (1,176 of 43,373 in 2.0).
* Sign-off's mutant draw has one survivor, the SE pin of stage 3's read gate stuck at 1, which the SRAM unit test
  catches (variant stage3-read-scan-open).
* DRC ran on 74 of the die's 368 windows, and LVS traces metal and vias only.
