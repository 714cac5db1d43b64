=========================================================
Run z4: whole sign-off of release 3.0's layout (run y8)
=========================================================

``signoff run signoff/kura_fcrx_900ps_compact.toml --record -j 8`` on the layout of run y8 (commit 9c023d1, final DEF
sha256 2cd5a823bbcea48b...), 29 min 46 s. It renewed the compact configuration's figures in runs/signoff.csv (commit
9cc79ad), so its record check was not applicable.

Sign-off's verdict lines, as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  crossings    4 of 4 items passed, 407 s
   PASS  electrical   13 of 13 items passed, 411 s
   PASS  parasitics   3 of 3 items passed, 414 s
   PASS  slack        45 of 45 items passed, 421 s
   PASS  corners      11 of 11 items passed, 421 s
   PASS  lvs          7 of 7 items passed, 454 s
   PASS  coverage     172 of 172 items passed, 717 s
   PASS  macros       15 of 15 items passed, 972 s
   PASS  exceptions   3 of 3 items passed, 1075 s
   PASS  clocks       16 of 16 items passed, 1076 s
   PASS  constrained  19 of 19 items passed, 1076 s
   PASS  sdc          21 of 21 items passed, 1076 s
   PASS  bench        16 of 16 items passed, 1091 s
   PASS  routing      6 of 6 items passed, 1154 s
   PASS  power        4 of 4 items passed, 1494 s
   PASS  rtl          7 of 7 items passed, 1586 s
   PASS  gatesim      24 of 24 items passed, 1603 s
   PASS  drc          3 of 3 items passed, 1668 s
   PASS  ir           2 of 2 items passed, 1712 s
   PASS  mutants      2 of 2 items passed, 1774 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kura_fcrx_900ps_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes printed with them, in short: the deck ran on 66 of the die's 330 windows; LVS traced metal and vias to the
cells' pins with no device extracted; the SRAMs are black boxes at their LEF pins, so power and IR drop are
estimates; the RTL check compared with scan_en = 0 and rests 1,120 of 43,394 compare points on 20,000 random cycles;
the mutants' one survivor is again the test enable of stage 3's read gate stuck at 1, which the SRAM unit test
catches.

.. list-table:: Figures against run z1 (y6's layout)
   :header-rows: 1

   * - Figure
     - z4 (y8)
     - z1 (y6)
     - Limit
   * - setup slack, func SS / TT / FF
     - +41.9 / +138.9 / +188.9 ps
     - +36.8 / +139.3 / +187.8 ps
     - 0 or more
   * - setup slack, shift SS
     - +114.0 ps
     - +163.8 ps
     - 0 or more
   * - hold slack, FF / TT / SS
     - +7.9 / +16.1 / +28.9 ps
     - +8.0 / +17.4 / +30.9 ps
     - 0 or more
   * - power_mw
     - 88.35 (clock 6.89, sequential 17.81, combinational 12.45, SRAMs 51.20, leakage 1.30)
     - 87.85
     - at most 95
   * - ir_drop_pct
     - 0.97% (6.78 mV)
     - 0.97%
     - at most 3%
   * - die_area_um2
     - 30,254.5
     - 30,254.5
     - at most 30,400
   * - placed cells, cell area
     - 62,024, 10,305.1 um2
     - 61,897, 10,290.2 um2
     - at most 106,000 cells
   * - clock skew, port skew (sign-off's)
     - 20.0 ps, 8.7 ps
     - 26.3 ps, 12.6 ps
     -
   * - wire length
     - 432,193 um
     - 426,505 um
     -
   * - bench_msps, grade_msps; coverage; mutants
     - 750.0, 833.3; 100%; 96.7% and 100%
     - the same
     - 750, 833; 90% and 85%; 70%

The project's own checks on y8's layout
=======================================

* ``make backend-checks``: clock report in both modes, worst clock slew 48.5 ps at SS against 60; the 12 SRAM clock
  pins lead their registers by 74.5 to 86.8 ps at SS and 42.3 to 49.3 ps at FF, with at most 44.0 ps of slew at SS;
  core_clk skew 20.3 ps at SS; Vt share 11.8% SLVT of 62,024 cells; scan flush through all 16 chains, no mismatch;
  four-state reset pass.
* ``make port-paths``: no input reaches an output through no register.
* Slice report (in ``make views``): 3,968 word bits and 1,240 split bits, 100% within 1 um.
* Floorplan check on the final DEF: pass; u_regs and u_loops 100% in the register region; the corner channel 11.46 um
  with all 160 flops of stage 1's five word registers; core chains of 935 to 936 flops.
* ``make power-table``: the units and classes add up to 88.35 mW, equal to the power check's figure.
* ``make final-equivalence``: the layout netlist equals the RTL.
