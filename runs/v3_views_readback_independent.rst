========================================================
Run v3: the views' readback on an independent extraction
========================================================

Since run v2 the views' SPEF is written by the same OpenROAD extraction that sign-off runs, so the readback's
comparison on the views' SPEF repeats the one on sign-off's parasitics. Commit bf71457 adds a third comparison. The
layout tool extracts the final layout with its own extractor and the kit's rules (scripts/views_extraction.tcl,
as the routing stage extracts), and the timer times the views' netlist and constraints on that SPEF in each mode at
each corner. The readback now compares each worst slack with sign-off's three ways:

.. list-table::
   :header-rows: 1
   :widths: 8 40 40 12

   * - Comparison
     - Parasitics
     - What it tests
     - Tolerance
   * - (a)
     - sign-off's SS.spef and FF.spef
     - the views' netlist and constraints
     - 5 ps
   * - (b)
     - the views' kura_fcrx_ss.spef and kura_fcrx_ff.spef
     - the SPEF files as written, since sign-off's extraction writes them as well
     - 15 ps setup, 5 ps hold
   * - (c)
     - the layout tool's extraction of build/flow/final/kura_fcrx.odb, one file for both corners
     - the wires, against an extraction independent of sign-off's
     - 15 ps setup, 5 ps hold

The run
=======

The readback ran on release 3.0's layout of run y6 against sign-off run z1 (report.json of 14:19:46 UTC, verdict
PASS). The views, the final layout (kura_fcrx.odb, .def and .v, DEF SHA-256 f0a507e6..., as z1's report lists it),
the views' logs and z1's report and parasitics were copied into a worktree's build folder with the release build's
layout. The views' SS SPEF equals z1's SS.spef below the header. In that folder ``make views-readback`` would have
rebuilt everything from synthesis, because the content keys were not copied, so the script was called as the
Makefile calls it, with LAYOUT set to the layout tool's command from the tools' make include::

    export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
    LAYOUT="..." scripts/views_readback.sh build/flow/views

It took 10 min 48 s. The extraction read 67,031 nets and 76.448 pF, 10.9% more capacitance than z1's SS file on the
66,975 nets that both hold, which is the difference that run v2 found on release 2.1::

    readback: SPEF layout tool's extraction 67031 nets, 76.448 pF in all, +10.9% against sign-off's SS file on the 66975 nets that both hold

All 24 comparisons passed. Slack in ps, with the difference from sign-off in brackets:

.. list-table::
   :header-rows: 1
   :widths: 20 12 17 17 17

   * - Check
     - Sign-off (z1)
     - (a) sign-off's SPEF
     - (b) views' SPEF
     - (c) layout tool's extraction
   * - func SS setup
     - 36.81
     - 36.82 (+0.01)
     - 36.82 (+0.01)
     - 32.38 (-4.43)
   * - shift SS setup
     - 163.79
     - 163.98 (+0.19)
     - 163.98 (+0.19)
     - 156.20 (-7.59)
   * - func FF setup
     - 187.78
     - 184.39 (-3.39)
     - 184.39 (-3.39)
     - 184.21 (-3.57)
   * - shift FF setup
     - 608.35
     - 611.75 (+3.40)
     - 611.75 (+3.40)
     - 608.63 (+0.28)
   * - SS hold, both modes
     - 30.93
     - 30.93 (0.00)
     - 30.93 (0.00)
     - 31.77 (+0.84)
   * - FF hold, both modes
     - 8.01
     - 7.89 (-0.12)
     - 7.89 (-0.12)
     - 8.05 (+0.04)

The largest difference of each comparison:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Comparison
     - Largest difference (ps)
     - Check
     - Tolerance (ps)
   * - (a)
     - +3.40
     - shift FF setup
     - 5
   * - (b)
     - +3.40
     - shift FF setup
     - 15
   * - (c)
     - -7.59
     - shift SS setup
     - 15

As in run v2, the layout tool's extraction reads setup lower than sign-off, by 7.59 ps at most here against 12.54 ps
on release 2.1's views. The FF setup differences of (a) and (b) are the port budgets' reference register, which the
views choose at SS and sign-off at each corner.

Self-test
=========

The readback was run again with ``SELFTEST_INDEPENDENT_TOLERANCE=0.1``, which can only tighten the tolerances of (c).
Six of the eight (c) checks failed and the readback ended with FAIL, while (a) and (b) passed unchanged::

    readback: shift ss setup: sign-off 163.79 ps; (a) 163.98 ps (+0.19 ps, within 5 ps); (b) 163.98 ps (+0.19 ps, within 15 ps); (c) 156.20 ps (-7.59 ps, beyond 0.1 ps)
    readback: self-test: (c) held to 0.1 ps setup and 0.1 ps hold, planted by SELFTEST_INDEPENDENT_TOLERANCE
    readback: FAIL

The two FF hold checks (+0.04 ps) stayed within 0.1 ps. The first run of the new script also failed, because the
extraction script read its database from a variable that the readback does not set. The extraction session ended
with an error, the capacitance was not compared and every (c) line reported no slack from the timer. That was fixed
before the run above.

Open
====

* ``make views-readback`` itself was not run, since in a build folder without the content keys it rebuilds the
  layout. A release build runs the same script with the same variables.
* (c) is held to the tolerances of (b). The layout tool's extraction reads about 11% more capacitance than
  sign-off's, so the margin of (c) also pays for that difference between the two extractors.
* CI was not run on these commits.
