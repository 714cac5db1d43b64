==========================================
Runs a2, h1, t1, n1 and n2: release 3.1
==========================================

Run a2: release 3.0 with no locked files beside it
==================================================

Run a2 is ``make signoff`` of v3.0 (96622d4) in a fresh clone with an empty HOME and no folder of locked files beside
it, beside runs m3 and h1 (55 min 25 s). Sign-off's lock check was not applicable ("there is no ../shared/lock, so
nothing was compared"), and its verdict was SIGNOFF PASS with 28 checks. The final DEF equals release 3.0's bit for
bit (sha256 2cd5a823bbcea48b...). Every project check of that commit passed: the clock report in both modes, the Vt
share, the scan flush, the four-state reset, the checks' self-tests, the port paths, the slices, the floorplan check,
the equivalence proof and both negative controls, refuted at s_axil_arready and s_axil_awready. Beside today's
locked files v3.0's lock check fails, because its tree lacks signoff/kura_fcrx_c32.limits.toml.

Run h1: both products' views read back
======================================

Run h1 is ``make views-readback`` at commit bd04a66, after runs m2 and m3, on both products' views (20 min).
Each product's views were timed in 8 mode and corner checks, three ways each, and every comparison passed.

.. list-table:: Largest difference from sign-off's slack (ps)
   :header-rows: 1
   :widths: 46 27 27

   * - Comparison
     - kura_fcrx (m2)
     - kura_fcrx_c32 (m3)
   * - (a) the views' netlist and constraints on sign-off's parasitics, within 5 ps
     - -0.84 (func FF setup)
     - +1.51 (shift FF setup)
   * - (b) the views' own SPEF, within 5 ps for hold and 15 ps for setup
     - -0.84
     - +1.51
   * - (c) the layout tool's own extraction, within 5 and 15 ps
     - -7.09 (shift SS setup)
     - -8.19 (shift SS setup)

The derivative's largest hold difference is -0.67 ps at FF on sign-off's parasitics. kura_fcrx's figures equal those
of run v4 on release 3.0's views.

Run t1: CI for both products
============================

Run t1 is ``.ci/run`` in a fresh clone of a5789e4 with the locked files beside it and an empty HOME, on a machine
that ran nothing else: "ci: all steps passed" in 12 min 28 s (115 min of CPU). The shared steps ran once beside the
two products' own steps (``make -j 3 ci-shared ci-kura_fcrx ci-kura_fcrx_c32``), and the placed checks' self-tests
after them (16 passed). Each product's function checks (lock, design, bench, coverage, mutants) and early run ended
SIGNOFF PARTIAL with every selected check passed, as ``--only`` and ``--early`` do. Release 3.0's CI, with one
product and its steps one after another, took 15 min 2 s (run c2).

Run n1: release runs
====================

The first release runs, on 8512476, started both configurations' ``signoff run --release`` at once. kura_fcrx's gave
SIGNOFF PASS with 29 checks, the record compared (19 of 19) and nothing open, in 29 min 7 s. The derivative's was
killed by the kernel's out-of-memory handler after 15 min 26 s, with its main process at 7.5 GB and both runs' tools
at their peak together (47 GB on the machine)::

    Out of memory: Killed process 10990 (python3) total-vm:12783024kB, anon-rss:7490792kB, ...

Runs m1 and m2, and m3 and a2, had shared the machine with their starts ten or more minutes apart. ``make signoff``
at 8512476 started both products' sign-off runs together as well, so it was changed before any fresh-clone rebuild:
the two layouts are still built side by side, but the derivative's sign-off run starts when kura_fcrx's has ended,
beside kura_fcrx's own checks and equivalence proof. Release 3.1 moved to that commit, and both release runs were
repeated on it.

The layout checks written for this release were seen to fail on bad inputs: ``scripts/compare_def.sh`` on kura_fcrx's
final SDC in place of its DEF ("compare-def: FAIL build/flow/final/kura_fcrx.sdc has sha256 597725c2...,
runs/release_30_def.sha256 records 2cd5a823..."), and ``make lef-compare-selftest`` on 14 bad copies of kura_fcrx's
abstract, a pin moved by one database unit (0.001 um) among them, with two clean copies passing ("all 16 cases as
expected").

On cbdef61, the release commit (local tag v3.1), the two release runs were started 24 minutes apart, beside run n2:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Release run
     - kura_fcrx
     - kura_fcrx_c32
   * - Command
     - ``signoff run signoff/kura_fcrx_900ps_compact.toml --release``
     - ``signoff run signoff/kura_fcrx_c32.toml --release``
   * - Verdict
     - SIGNOFF PASS, 29 checks passed, nothing open
     - SIGNOFF PASS, 29 checks passed, nothing open
   * - Record (runs/signoff.csv)
     - 19 of 19 figures within their bounds
     - 19 of 19 figures within their bounds
   * - Time
     - 23 min 13 s
     - 31 min 50 s

The figures equal those of runs m2 and m3.

Run n2: release 3.1 rebuilt from a fresh clone
==============================================

Run n2 is ``make signoff && make views-readback`` in a fresh clone of cbdef61 with the specification's locked files
beside it and an empty HOME, beside the release runs (2 h 5 min in all, ``make signoff`` ending after 1 h 47 min).

* Both layouts were rebuilt to the signed final DEFs bit for bit: kura_fcrx 2cd5a823bbcea48b... (release 3.0's, as
  ``scripts/compare_def.sh`` requires) and kura_fcrx_c32 6b8c011f45a47984... (run k2's).
* Sign-off: SIGNOFF PASS kura_fcrx_900ps_compact, 29 passed, and SIGNOFF PASS kura_fcrx_c32, 29 passed, each with the
  lock and record checks passing.
* Every project check of both products passed ("signoff-checks: kura_fcrx all passed", "signoff-checks:
  kura_fcrx_c32 all passed"): clock report, Vt share, scan flush, four-state reset, port paths, slices, floorplan
  check, power table, the equivalence proof and both negative controls. The abstract comparison passed (249 pins,
  size and outline equal), and the layout checks' self-test passed 11 of 11. ``make signoff`` ended "signoff: all
  passed".
* ``make views-readback`` passed for both, with run h1's figures: 0.84, 0.84 and 7.09 ps for kura_fcrx, 1.51, 1.51
  and 8.19 ps for kura_fcrx_c32.
