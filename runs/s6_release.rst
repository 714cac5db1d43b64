======================================================
s6 and s7: release 1.0, its sign-off and clean rebuild
======================================================

Release 1.0 is commit 79dd1d8. Its layout is layout l4, the layout of run s5; the commits after it change only
records and documents.

s6: the release run
===================

``signoff run signoff/kura_fcrx.toml --release`` ran whole on the layout in the build folder at commit 79dd1d8 (final
DEF sha256 f2d3f83efde99bed..., the DEF of run s5). It took 33 minutes 11 seconds, alongside a CI run in a fresh
clone of the same commit (``.ci/run`` with an empty HOME: ``ci: all steps passed`` in 24 minutes 38 seconds), and at
most 8.8 GB in one process. The release bars applied: nothing is open, and signoff/pending holds no row.

::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     172 of 172 items passed
    PASS  slack        45 of 45 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    figures: bench_msps=750 bench_cycles=15145 synth_cells=52383 die_area_um2=31886 core_area_um2=31104
             cell_area_um2=9524.2 wire_length_um=4.5469e+05 power_mw=99.811 period_ns=1 setup_slack_ns=0.038271
             hold_slack_ns=0.007069 timed_endpoints=53362 exceptions=7 excepted_endpoints=4711 max_delays_ns=4.5
    SIGNOFF PASS kura_fcrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 19 checks passed as in s5. Its figures equal those of s5, which runs/signoff.csv holds, and the record
check compared all 17 items.

s7: make signoff in a fresh clone
=================================

``make signoff`` ran in a fresh clone of commit 79dd1d8, with an empty build folder, on 8 threads. It took 57
minutes in all: synthesis to the hand-off views in about 5 minutes (10:28:45 to 10:33:48), the whole sign-off run,
then the project's checks. The final DEF is the same file as that of runs s5 and s6 (sha256 f2d3f83efde99bed...), and
the clone's working tree stayed clean, the layout picture included.

::

    SIGNOFF PASS kura_fcrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    clock-report: ss core_clk insertion 248.0 to 275.2 ps, mean 259.8, skew 27.2 ps; 404 port registers within 11.8 ps of the mean
    clock-report: ss axil_clk insertion 265.4 to 268.5 ps, mean 266.8, skew 3.1 ps; 94 port registers within 1.7 ps of the mean
    clock-report: func PASS, shift PASS
    vt-share: SLVT 15.8% of 57926 cells, within 28%
    scan-shift: PASS
    reset-x: PASS
    check-selftest: 6 passed, 0 failed
    slice-report: 100.0% within 1.0 um (at least 95%), 0 beyond 3.0 um (none allowed), 0 missing
    check-floorplan: pass
    signoff: all passed

The lock check had nothing to compare in the clone, which lies outside the project's workspace; it passed in s5 and
s6. Against the README's table of targets and results:

.. list-table::
   :header-rows: 1

   * - Figure
     - README (run s5)
     - s7
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, record compared (17 of 17)
   * - Setup slack at SS, func / shift
     - +38.3 / +195.8 ps
     - +38.271 / +195.793 ps
   * - Hold slack at FF
     - +7.1 ps
     - +7.069 ps
   * - Throughput
     - 750.0
     - 750.0
   * - Placed cells
     - 57,926 (52,383 synthesized)
     - 57,926 (52,383)
   * - Die area
     - 31,886 um\ :sup:`2`
     - 31,886.46 um\ :sup:`2`
   * - Cell area
     - 9,524 um\ :sup:`2`
     - 9,524.17 um\ :sup:`2`
   * - Static IR drop
     - 1.32%
     - 1.322%
   * - SLVT share
     - 15.8%
     - 15.8%
   * - core_clk insertion and skew at SS
     - 259.8 ps mean, 27.2 ps skew
     - 259.8 ps mean, 27.2 ps skew
   * - Power on the workload
     - 99.8 mW: 69.6, 5.9, 13.5, 10.8
     - 99.81 mW: 69.60, 5.89, 13.54, 10.78
   * - Lines, branches, mutants (all, control)
     - 100%, 100%, 96.7%, 100%
     - 100%, 100%, 96.7%, 100%
   * - DRC
     - 0 violations in 66 of 330 windows
     - 0
   * - Slice displacement
     - 100% within 1 um
     - 100% within 1 um

Every figure agrees.
