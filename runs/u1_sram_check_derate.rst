==========================================================
Runs u1 to u3: the SRAM check derate and both new layouts
==========================================================

The constraints derated the SRAM views' delay arcs by 10% (``-cell_delay``, 0.90 early and 1.10 late) but left their
setup and hold checks at the typical views' 50 ps, because a delay derate scales no check arc. Every mode, the flow's
own timing and the hand-off views timed the SRAM inputs so in releases 1.0 to 3.1. Commit 1057f86 adds
``set_timing_derate -early -cell_check 1.10`` and ``-late -cell_check 1.10`` on the three SRAM lib cells in
constraints/interfaces.sdc. In OpenSTA the early check derate scales the hold check and the late one the setup check:
with one of the two lines alone only the hold time or only the setup time of a fakeregfile_64x64 input moved from
50.00 to 55.00 ps in a one-flop case at FF.

The SRAM input check
====================

``make sram-checks`` (scripts/sram_checks.tcl, commit c0ad22e and a06e1c0) times the final layout one corner a
session, in both modes, and reads on the worst setup and the worst hold path into an SRAM input (872 address, data
and enable pins; the clock pins left out) the slack, the library check time as timed, and the same check time with
the SRAM check derate set to 1 in both modes, which is the view's own. It fails on a negative slack or on a timed
check time that is not 1.10 times the view's. It is part of ``make backend-checks``, and the layout checks'
self-test runs it on a copy of the constraints without the two check derate lines (case
sram_checks/check-derate-removed), where it must fail.

Run on release 3.1's layouts (rebuilt at 041134e, both final DEFs equal to 3.1's bit for bit) with the constraints
before the change, it failed as it should, on every path, for example at FF::

    sram-checks: func_ff worst hold slack at an SRAM input +16.52 ps (u_framer.g_antenna[2].u_buffer.u_macro/wd_in[38]), library hold time 50.00 ps, view's 50.00 ps
    sram-checks: FAIL library hold time 50.00 ps at u_framer.g_antenna[2].u_buffer.u_macro/wd_in[38] in func_ff, not 1.10 times the view's 50.00 ps

The same pin timed on the same layout with the new constraints reads ``library hold time 55.00 ps, view's 50.00 ps``
and +11.52 ps of slack.

Run u1: both products laid out under the new constraints
========================================================

Run u1 is ``make views`` for both products side by side on 4 threads each, at 1057f86. Synthesis gave the same
netlists as before (sha256 76af9022... for kura_fcrx, ff3fe0b6... for the derivative), and the floorplan, macros, power
grid, scan flops and slices gave the same databases, but timing-driven global placement differs from the first
placement on, so both layouts are new. kura_fcrx's worst setup slack after detailed placement, with ideal clocks, was
+18.9 ps against +15.3 ps before.

kura_fcrx's detailed route left three router markers (two metal spacing, one end-of-line spacing on M4) on one net
into stage 1's SRAM pin column, next to the macro's edge, and the route stage stopped there, as it stops on any
marker. The ECO stage has routed the nets at any marker again from their guides since run k2. That loop is now a
procedure in flow/stage_reports.tcl that the route stage runs too, for at most two rounds
(``marker_reroute_rounds``); in u1 one round took the net's wires off and routed it again, and the router's check
then found no marker. The derivative's route had no marker, so the rounds did nothing there.

.. list-table:: The flow's own figures on its extraction after the ECO stage, run u1 (ps)
   :header-rows: 1

   * - Product
     - Setup at SS, func
     - Setup at SS, shift
     - Hold at FF
     - Final DEF (sha256)
   * - kura_fcrx
     - +46.90
     - +246.98
     - +8.63
     - 369dba819a14b09f...
   * - kura_fcrx_c32
     - +29.11
     - +174.65
     - +8.26
     - 29ae98f0a8ce90b7...

.. list-table:: Worst slack at an SRAM input, func mode (ps), the check time in brackets
   :header-rows: 1

   * - Product and check
     - Release 3.1's layout, constraints before
     - Release 3.1's layout, new constraints
     - Run u1's layout, new constraints
   * - kura_fcrx, setup at SS
     - +291.09 (50)
     - +286.09 (55)
     - +266.20 (55)
   * - kura_fcrx, hold at FF
     - +16.52 (50)
     - +11.52 (55)
     - +15.23 (55)
   * - kura_fcrx_c32, setup at SS
     - +233.53 (50)
     - +228.53 (55)
     - +247.97 (55)
   * - kura_fcrx_c32, hold at FF
     - +15.98 (50)
     - +10.98 (55)
     - +14.09 (55)

The first two columns are timed on the views' extraction of release 3.1's layouts, the third on sign-off's
parasitics of runs u2 and u3 (the views' extraction of u1 gave the same figures to 0.01 ps). Shift mode gives the
same hold figures and setup figures 9.1 ns larger. On release 3.1's layouts every SRAM check loses exactly the 5 ps
of the derate, and no SRAM input would fall below zero, so those layouts needed no cell moved. They are not kept,
because the flow's placement is timing-driven and a build from the committed sources gives run u1's layouts.

Runs u2 and u3: whole sign-off with --record
============================================

Run u2 is ``signoff run signoff/kura_fcrx_900ps_compact.toml --record`` on run u1's kura_fcrx layout, and run u3 the
same for ``signoff/kura_fcrx_c32.toml``, started 11 minutes later. Both gave SIGNOFF PASS with 28 checks (the record
not compared, as --record writes it). Beside each other the two runs left 1 GB of the 47 GB free for about a minute,
at the derivative's timing groups and kura_fcrx's routing and timing checks.

.. list-table:: Sign-off figures, runs u2 and u3 against release 3.1 (runs m2 and m3)
   :header-rows: 1

   * - Figure
     - kura_fcrx, m2
     - kura_fcrx, u2
     - kura_fcrx_c32, m3
     - kura_fcrx_c32, u3
   * - Setup slack at SS, func and shift (ps)
     - +41.9, +114.0
     - +51.4, +265.4
     - +36.0, +189.2
     - +38.1, +188.1
   * - Hold slack at FF (ps)
     - +7.9
     - +9.0
     - +8.1
     - +8.1
   * - Power on the workload (mW)
     - 88.35
     - 88.68
     - 87.95
     - 87.97
   * - Static IR drop
     - 0.97%
     - 0.97%
     - 0.99%
     - 0.97%
   * - Placed cells, cell area (um2)
     - 62,024, 10,305
     - 62,112, 10,336
     - 68,694, 11,415
     - 69,491, 11,493
   * - Wire length (um)
     - 432,193
     - 433,018
     - 497,445
     - 491,583

The project's own checks (``make signoff-checks``) passed on both layouts: the clock report in both modes (clock
slew at SS 47.8 ps in both; SRAM clock leads at SS 73.0 to 81.4 ps for kura_fcrx and 72.5 to 84.9 ps for the
derivative), the Vt share (SLVT 15.9% of 62,112 and 9.8% of 69,491 cells), the scan flush (16 chains, core chains
of 935 to 936 and 1,041 to 1,042 flops), the four-state reset, the SRAM input check at SS and FF, the port paths, the
slices (100% within 1 um), the floorplan check, the power table (equal to sign-off's power_mw), the equivalence proof
of the final netlist and both negative controls, refuted at s_axil_arready (frame 34) and s_axil_awready (frame 36).

The clock-pin skew window from ``make integration-figures`` is -26.9 ps <= d <= +20.7 ps for kura_fcrx (run u2,
against -24.2 to +21.8 in run z4): axil_clk's tree arrives 16.0 ps after core_clk's mean at SS (261.0 against 245.0 ps),
against 8.4 ps before it in run z4, so the hold paths from core_clk to axil_clk at FF lose 1.1 ps.

Run u5: both products' views read back
======================================

Run u5 is ``make views-readback-product`` for each product on run u1's views against sign-off's folders of runs u2
and u3, one after the other beside the project's checks (about 31 minutes for both). Each product's views
were timed in 8 mode and corner checks, three ways each, and all 24 comparisons passed for each.

.. list-table:: Largest difference from sign-off's slack (ps)
   :header-rows: 1
   :widths: 46 27 27

   * - Comparison
     - kura_fcrx (u2)
     - kura_fcrx_c32 (u3)
   * - (a) the views' netlist and constraints on sign-off's parasitics, within 5 ps
     - -1.74 (shift FF setup)
     - +1.23 (shift FF setup)
   * - (b) the views' SPEF, within 5 ps for hold and 15 ps for setup
     - -1.74
     - +1.23
   * - (c) the layout tool's own extraction, within 5 and 15 ps
     - -9.39 (shift SS setup)
     - -5.18 (shift SS setup)

The largest hold difference is -0.14 ps for kura_fcrx (FF, (a) and (b)) and +1.37 ps for the derivative (SS, (c)).

The layout checks' self-test (``make backend-selftest``) ran its 12 cases on run u1's kura_fcrx layout and each
failed as it must, the new case among them::

    check-selftest: sram_checks check-derate-removed: failed as expected (14 s)
    check-selftest:     sram-checks: FAIL library hold time 50.00 ps at u_bins.u_half1.u_macro/wd_in[34] in func_ff, not 1.10 times the view's 50.00 ps
