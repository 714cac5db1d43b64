==========================
i1: power grid and IR drop
==========================

Run s1 failed the static IR drop at 5.29% on VDD and 6.33% on VSS against 3%, worst at the stage-3 register file of
the long FFT (8.36 x 28 um at x 209.26 to 217.62 um, 9.54 mW, 13.6 mA per rail), in the foot under the notch.

The share of each layer was measured by rerunning the static analysis on the s1 database with one layer's
resistance set near zero:

.. list-table::
   :header-rows: 1

   * - Layer made ideal
     - VDD (%)
     - VSS (%)
   * - none (s1)
     - 5.29
     - 6.33
   * - M5 straps
     - 2.81
     - 3.22
   * - M6 straps
     - 2.79
     - 2.72
   * - M7
     - 3.77
     - 4.15
   * - M8
     - 4.59
     - 5.18
   * - M4 (SRAM pins)
     - 4.61
     - 5.76

So the drop was current spreading sideways in M5 and M6. Over that SRAM the grid had one M5 strap per net feeding
18 thin M4 supply pins, one M7 and one M8 strap per net, and no M9 pin over the SRAM on VSS.

The fix (``flow/settings/pdn.tcl``): M7 straps at 5.4 um instead of 10.8 um, M8 at 5.4 um instead of 21.6 um, M9 at
10.8 um instead of 21.6 um (20 supply pins per net), and M5 straps of their own at 2.7 um over every SRAM, tied to its
M4 pins and to the core's M6. The cut pitches that the kit needs between M6 and M7 and between M8 and M9 are kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - s1
     - i1
   * - VDD drop
     - 5.29% (37.0 mV)
     - 1.32% (9.25 mV)
   * - VSS drop
     - 6.33% (44.3 mV)
     - 1.20% (8.38 mV)
   * - Setup at SS, func
     - +29.7 ps
     - +41.2 ps
   * - Hold at FF
     - +9.4 ps
     - +9.7 ps
   * - Global-route overflow
     - 0
     - 0
   * - DRC markers judged / stock
     - 0 / 43,895
     - 0 / 106,382

The stock markers that sign-off does not judge rose because rules V6.M7.AUX.2 and V7.M8.AUX.2 count every cut of a
wide power via array. The run also showed a shift-mode setup miss of -197 ps from axil_rst_n to s_axil_bvalid, which
came from the input delays that the resets got in shift mode: the reset-to-port bound is now derived from each
mode's reset bound, and sign-off timing then passed in both modes (setup +48.1 ps, hold +8.7 ps).
