==============================================
Runs z5, z6 and c2: release 3.0
==============================================

Release 3.0 is commit 96622d4 (local tag v3.0), whose layout is run y8's (final DEF sha256 2cd5a823bbcea48b...).

Run z5: the release run
=======================

``signoff run signoff/kura_fcrx_900ps_compact.toml --release -j 8`` on 96622d4, 39 min 53 s beside run z6. Its
verdict lines, as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  crossings    4 of 4 items passed, 219 s
   PASS  parasitics   3 of 3 items passed, 343 s
   PASS  electrical   13 of 13 items passed, 344 s
   PASS  slack        45 of 45 items passed, 351 s
   PASS  corners      11 of 11 items passed, 353 s
   PASS  lvs          7 of 7 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 433 s
   PASS  coverage     172 of 172 items passed, 1142 s
   PASS  exceptions   3 of 3 items passed, 1341 s
   PASS  constrained  19 of 19 items passed, 1343 s
   PASS  clocks       16 of 16 items passed, 1343 s
   PASS  sdc          21 of 21 items passed, 1344 s
   PASS  macros       15 of 15 items passed, 1415 s
   PASS  power        4 of 4 items passed, 1588 s
   PASS  routing      6 of 6 items passed, 1652 s
   PASS  bench        16 of 16 items passed, 1792 s
   PASS  ir           2 of 2 items passed, 2025 s
   PASS  rtl          7 of 7 items passed, 2082 s
   PASS  gatesim      24 of 24 items passed, 2259 s
   PASS  drc          3 of 3 items passed, 2272 s
   PASS  mutants      2 of 2 items passed, 2376 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kura_fcrx_900ps_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run z6: the rebuild in a fresh clone
====================================

The repository cloned into an empty folder with the specification's locked files beside it, 96622d4 checked out,
an empty HOME, and ``make signoff && make views-readback``: 79 min 40 s on four threads for the flow, beside run z5.

* The flow rebuilt the final DEF bit for bit (sha256 2cd5a823bbcea48b...).
* Sign-off: SIGNOFF PASS with 29 checks passed, the lock check passed (3 of 3) and the record compared (18 of 18).
* The project's checks: clock report in both modes, Vt share, scan flush through all 16 chains and four-state reset
  passed; their self-test, 11 of 11 bad inputs failing as required; port paths, slice report and floorplan check
  passed; the final netlist equals the RTL; both negative controls refuted with the port named (s_axil_arready in
  frame 34, 239 s; s_axil_awready in frame 36, 241 s). ``make signoff`` ended "signoff: all passed".
* ``make views-readback``: pass, largest differences -0.84 ps in (a) and (b) and -7.09 ps in (c), as in run v4.

Run c2: CI
==========

``.ci/run`` in a fresh clone of 96622d4 with the locked files beside it and an empty HOME: "ci: all steps passed" in
15 min 2 s, on a machine that was also running run z6.
