=================================================
Run z1: whole sign-off of release 3.0
=================================================

``signoff run signoff/kura_fcrx_900ps_compact.toml --record -j 8`` on the layout of run y6 (commit a064b99 for the
layout; the record is commit 6a87b0a), 29 min 16 s beside the project's checks. It wrote the compact configuration's
16 figures to runs/signoff.csv, so its record check was not applicable; later runs compare with them.

Sign-off's verdict lines, as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 62 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  lvs          7 of 7 items passed, 412 s
   PASS  macros       15 of 15 items passed, 577 s
   PASS  coverage     172 of 172 items passed, 580 s
   PASS  parasitics   3 of 3 items passed, 714 s
   PASS  electrical   13 of 13 items passed, 714 s
   PASS  slack        45 of 45 items passed, 718 s
   PASS  corners      11 of 11 items passed, 718 s
   PASS  bench        16 of 16 items passed, 723 s
   PASS  crossings    4 of 4 items passed, 786 s
   PASS  rtl          7 of 7 items passed, 1058 s
   PASS  exceptions   3 of 3 items passed, 1247 s
   PASS  constrained  19 of 19 items passed, 1248 s
   PASS  clocks       16 of 16 items passed, 1248 s
   PASS  sdc          21 of 21 items passed, 1249 s
   PASS  power        4 of 4 items passed, 1320 s
   PASS  routing      6 of 6 items passed, 1372 s
   PASS  gatesim      24 of 24 items passed, 1614 s
   PASS  drc          3 of 3 items passed, 1625 s
   PASS  ir           2 of 2 items passed, 1686 s
   PASS  mutants      2 of 2 items passed, 1740 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kura_fcrx_900ps_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes that it printed with them, in short: the deck ran on 66 of the die's 330 windows; LVS traced the GDS's metal and
vias to the cells' pins with no device extracted (the kit has no LVS deck); the SRAMs are black boxes taken at their
LEF pins, so power and IR drop are estimates; the RTL check compared with scan_en = 0 and rests 1,124 of 43,394
compare points on 20,000 random cycles; the mutants' one survivor (number 25 of the draw) is the test enable of
stage 3's read gate stuck at 1, which the SRAM unit test catches.

Figures (report.json):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - die_area_um2
     - 30,254.5 (213.030 x 142.020 um)
     - at most 30,400
   * - power_mw
     - 87.85 (SRAMs 51.20, sequential 17.76, combinational 12.30, clock 6.58, leakage 1.29)
     - at most 95
   * - setup slack, func, SS / TT / FF
     - +36.8 / +139.3 / +187.8 ps
     - 0 or more
   * - setup slack, shift, SS
     - +163.8 ps
     - 0 or more
   * - hold slack, FF / TT / SS (both modes)
     - +8.0 / +17.4 / +30.9 ps
     - 0 or more
   * - ir_drop_pct
     - 0.97% (6.78 mV)
     - at most 3%
   * - bench_msps, grade_msps
     - 750.0, 833.3
     - at least 750, 833
   * - placed cells, cell area
     - 61,897, 10,290.2 um2
     - at most 106,000 cells
   * - coverage, mutants (all, control)
     - 100% of lines and branches; 96.7%, 100%
     - 90%, 85%; 70%
   * - clock skew, port skew, clock slew (sign-off's)
     - 26.3 ps, 12.6 ps, 35.3 ps
     -
   * - wire length
     - 426,505 um
     -

The project's own checks on the same layout
===========================================

* ``make backend-checks`` (10 min 51 s): clock report in func and shift, worst clock slew 49.6 ps at SS, 41.6 at TT,
  39.4 at FF against 60; the 12 SRAM clock pins lead their registers by 75.1 to 81.6 ps at SS (40.4 to 45.0 at FF),
  with 42.9 to 43.7 ps of slew at SS; core_clk skew 27.1 ps at SS, 404 port registers within 13.2 ps of the mean;
  Vt share 11.2% SLVT of 61,897 cells; scan flush through all 16 chains (936 flops each, chain 0 on axil_clk),
  no mismatch; four-state reset, 12 control outputs known within 64 cycles of release.
* ``make port-paths``: no input reaches an output through no register, in the netlist or in either Liberty view.
* Slice report (in ``make views``): 3,968 word bits and 1,240 split bits, 100% within 1 um, none beyond 3 um.
* Floorplan check on the final DEF: pass; u_regs and u_loops 100% in the register region; the corner channel 11.46 um
  with all 160 flops of stage 1's five word registers; core chains of 935 to 936 flops.
* ``make power-table``: the units and classes add up to 87.85 mW, equal to the power check's figure.
* ``make final-equivalence``: the layout netlist equals the RTL (43 s). ``make equivalence-negative``: an inverter
  planted before the arready register's D pin in a copy of the database is refuted at s_axil_arready (frame 34,
  1 in the RTL and 0 in the netlist, 263 s), and the awready patch to a copy of the RTL at s_axil_awready (frame 36,
  264 s).
* ``make check-selftest``: 16 of 16 bad inputs fail the checks as required, the two new floorplan cases among them.

Run a1: release 2.2 rebuilt with no locked files beside it
==========================================================

Each release was signed against the specification's locked files of its time, and the lock now holds release 2.2's
testbench and the compact limits, which releases 2.1 and 2.2 lack. Run a1 cloned the repository into a folder with
no locked files beside it, checked out v2.2 (317b724) and ran ``make eco2`` there with an empty HOME (7 min 50 s on
four threads): it built release 2.1 through its timing ECO and then ECO 2. Both final DEF files equal the recorded
ones bit for bit: 2.1's sha256 1c56639316ce7e97..., 2.2's 95d7bb9156117b7e.... Sign-off's lock check, run alone on
both configurations of the clone (``--only lock``), reported it not applicable, with no locked files to compare; a
run that judges nothing else ends SIGNOFF FAIL by sign-off's rule, which is no verdict on the release.
No whole sign-off ran in a1: 2.2's whole sign-off with a lock beside it is run x4.

Run z2: release run on y6's layout
==================================

``signoff run signoff/kura_fcrx_900ps_compact.toml --release -j 8`` on commit a5543a5, whose layout is y6's (run y7
rebuilt it bit for bit), 29 min: SIGNOFF PASS with 29 checks passed, the record compared (18 of 18) and nothing
open. Release 3.0 moved to the layout of run y8 afterwards, which repairs setup after placement so that the placed
design meets the period before the clock tree, so a5543a5 is not a release; its sign-off stands as a record of
y6's layout.
