==================================================
Runs w7 and w8: release 2.1 and its fresh rebuild
==================================================

Release 2.1 is commit ac855f7 (local tag v2.1). Its RTL, constraints and flow are those of run w5's layout, and the
commits from b5d202d to ac855f7 change only checks, records and documents.

Release run (w7)
================

``signoff run signoff/kura_fcrx_900ps.toml --release`` on ac855f7, on the layout of run w5, in 24 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kura_fcrx_900ps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is open and no check was left out. Its figures equal run w6's: power 87.844 mW, setup +39.0 ps at SS, hold
+6.9 ps at FF, bench_msps 750, grade_msps 833.3, die 33,804 um\ :sup:`2`.

Fresh rebuild (w8)
==================

``make signoff`` and then ``make views-readback`` in a fresh clone of ac855f7 outside the checkout, with an empty
build folder, beside run w7.

It took about 65 minutes on four threads, the first 24 beside run w7. The final DEF is identical to that of runs
w5 to w7 (sha256 1c566393...), and sign-off's figures equal run w6's in every value but the RTL check's simulation
time. ``make signoff`` ended with ``signoff: all passed``: SIGNOFF PASS with 28 checks passed, the clock report in
both modes, SLVT 10.6%, the scan flush of 16 chains, the four-state reset, the backend self-test, the port paths, the
slice report, the floorplan check (14,661.4 um\ :sup:`2` against the ceiling of 14,758.8) and the placed
self-test. The readback then passed its 16 checks with the figures of run w6 (largest 1.11 ps on sign-off's
parasitics and 12.54 ps on the views').

In the clone, sign-off's lock check is not applicable, because the specification's lock lies outside the clone's
folder. It passed in runs w6 and w7 in the checkout. The GDS differs from the checkout's in its bytes, since the
merge writes the time into the file's header.

Continuous integration
======================

``.ci/run`` in a fresh clone of 6dc389b (the same sources, checks and tests as ac855f7, whose later commits changed
only documents) passed in 17 min 17 s, within the 20-minute aim::

    power-table-selftest: all 7 cases as expected
    ci: all steps passed
