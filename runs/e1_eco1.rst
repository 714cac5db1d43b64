====================================================
Runs e1 and s8 to s10: ECO 1 and release 1.1
====================================================

ECO 1 makes the eight handshake outputs fall at an edge of their own clock when a reset is asserted, as the plan's
section "ECO 1" gives. It is applied to the routed database of release 1.0 (the layout of run s5, final DEF sha256
f2d3f83efde99bed...), which stays as it is. The RTL, testbench and constraint changes are eco/eco1_rtl.patch and
eco/eco1_tb.patch, applied to a copy of the sources in build/eco1/src.

e1: the ECO stage
=================

The 1.0 netlist already holds every port gate and take term that the change needs, so the stage (``make eco1``,
eco/eco1.tcl) moves input pins between existing nets. Each move is checked against the net that 1.0 has on the pin,
by that net's driver, and the stage fails if any cell changes master, place or orientation.

.. list-table::
   :header-rows: 1

   * - Pin
     - From (driver)
     - To (driver)
     - Effect
   * - _2495_/A (inverter)
     - core rst_n_async (u_core_reset.u_async_select)
     - core rst_n_sync (u_core_reset.u_sync_select)
     - m_axis_tvalid, the egress take and s_axis_tready
   * - u_loops._5382_/B
     - core rst_n_async
     - core rst_n_sync
     - err_ready
   * - u_axil._314_/B, u_axil._315_/B
     - axil rst_n_async (u_axil_reset.u_async_select)
     - axil rst_n_sync (u_axil_reset.u_sync_select)
     - s_axil_bvalid, s_axil_rvalid
   * - RESETN of u_axil.awready_q, wready_q, arready_q
     - u_axil._322_ (AND of both rst_n_async)
     - axil rst_n_sync
     - the three AXI4-Lite readies (E1)
   * - u_framer._2329_/A (accept AND3)
     - tready_q (u_framer._2262_)
     - s_axis_tready before its port buffer (u_framer._3141_)
     - the framer's accept term (E3)

Every port gate takes rst_n_sync at the select gate's own net, the root of its buffer tree, rather than at a tap
down the tree, which finding E2 showed to be too late for err_ready and s_axis_tready. No new cell was needed. The
stage took 22 s on 8 threads. The router's own check reported 0 markers, the antenna check 0 and the wiring check 0,
and the layout tool's timer on its own extraction gave the same worst slack as 1.0's ECO stage in func mode (+11.3 ps
setup at SS, +8.05 ps hold at FF) and +151.4 ps in shift mode at SS (+174.7 ps in 1.0)::

    eco1: 8 pin moves, wires taken off 7 nets: _2412_ _2447_ _2450_ _2486_ port_net3777 u_axil._139_ u_framer._1040_
    eco1: 0 router violations
    eco1: 0 antenna violations

The router rerouted one more net beside the seven, u_ifft._02319_, so eight nets differ from 1.0's DEF. The AND gate
u_axil._322_ keeps its inputs on the two rst_n_async nets and drives nothing; sign-off's structure check accepts it.

A first run of the equivalence proof (``make eco1-equivalence``) reported the ECO netlist different from the patched
RTL at s_axil_arready, in a frame where the ready flops' clear ended at a clock edge. Their clear now comes from
delay_second, a register of the same clock, so what an edge does as the clear ends is a matter of timing: the removal
check of the clear pins holds it. With the proof told to take such a clear as settled before the edge, it passed.
tools/README.rst, section Equivalence, quotes both verdicts.

s8: the whole sign-off of release 1.1
=====================================

``signoff run signoff/kura_fcrx_eco1.toml --record`` on the layout of e1 (commit 9a1a1aa's sources; the bench README
patch of 558a308 changes no simulated file) took 21 minutes 30 seconds and at most 10.3 GB::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        45 of 45 items passed
    PASS  goals        4 of 4 items passed
    figures: bench_msps=750 bench_cycles=15145 synth_cells=52261 die_area_um2=31886 core_area_um2=31104
             cell_area_um2=9524.2 wire_length_um=4.5468e+05 power_mw=99.811 period_ns=1 setup_slack_ns=0.038271
             hold_slack_ns=0.007103 timed_endpoints=53363 exceptions=7 excepted_endpoints=4729 max_delays_ns=4.5
    SIGNOFF PASS kura_fcrx_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change to the ports, base layers (every cell in its place, fill included), pins, pin order
or outline of 1.0's routed database, with cells_added = 0, cells_removed = 0, cells_resized = 0, cells_moved = 0 and
nets_rerouted = 8 against the goals of 0 and 16. The equivalence check proved all 84 outputs and 12,818 registers of
the ECO netlist equal to the resynthesized patched RTL (52,261 cells). The RTL check rests 806 of 39,422 compare points
on random simulation, as in 1.0. Mutants: 29 of 30 and 20 of 20 caught, with survivor 13, the SRAM clock inverted, as
in 1.0. Coverage 100% of lines and branches.

Against 1.0 (run s5) the figures are the same but for these:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (s5)
     - 1.1 (s8)
   * - Synthesized cells (of the RTL that each run compares)
     - 52,383
     - 52,261
   * - Setup slack, shift mode, SS
     - +195.8 ps
     - +158.0 ps
   * - Timed endpoints, excepted endpoints
     - 53,362, 4,711
     - 53,363, 4,729
   * - Wire length
     - 454,688 um
     - 454,677 um

In shift mode the reset ports reach the logic through the test-mode bypass, bounded by the mode's 1,500 ps reset
bound. Since the framer's accept gate now takes the gated port net, the worst of those paths runs from core_rst_n
through rst_n_sync, the port gate and the accept gate to the framer's occupancy counters (+158.0 ps). In func mode
the same path starts at delay_second and is timed at 1 ns; it is not among the worst.

The new paths (E2)
------------------

``make eco1-paths`` times the eight paths from delay_second to the ports and the ready flops' clear pins on the
parasitics of s8, one corner a session, in func mode:

.. list-table::
   :header-rows: 1

   * - Path or pin
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Setup, FF (ps)
     - Hold, SS (ps)
   * - core delay_second to s_axis_tready
     - +229.0
     - +137.7
     - +404.7
     - +283.1
   * - core delay_second to m_axis_tvalid
     - +155.7
     - +97.3
     - +300.8
     - +207.6
   * - core delay_second to err_ready
     - +166.4
     - +71.3
     - +285.4
     - +164.9
   * - axil delay_second to s_axil_bvalid
     - +780.8
     - +97.1
     - +898.7
     - +186.8
   * - axil delay_second to s_axil_rvalid
     - +798.9
     - +89.2
     - +908.6
     - +173.5
   * - axil delay_second to s_axil_awready (through the clear arc)
     - +712.5
     - +125.7
     - +863.4
     - +241.3
   * - axil delay_second to s_axil_wready (through the clear arc)
     - +698.0
     - +131.7
     - +856.7
     - +253.9
   * - axil delay_second to s_axil_arready (through the clear arc)
     - +701.5
     - +130.0
     - +858.3
     - +250.4
   * - RESETN of awready_q, wready_q, arready_q: recovery (setup columns) and removal (hold columns)
     - +1,762.9
     - +48.0
     - +1,846.2
     - +103.2

Each new port path meets its budget with 155 ps or more at SS, and the recovery and removal checks of the clear
pins, which the equivalence proof relies on, leave 1,762.9 ps and 48.0 ps.

The testbench (E1, E3)
======================

The patched testbench checks at every port that each output stays as it was until A2, falls just after A2 and stays
low to the release, that the AXI4-Lite readies before A2 show exactly the transfers taken at A1, and that transfers
at A1 and A2 are counted in the traffic that the reset clears. It sweeps each reset alone and both together over
every cycle of AXI4-Lite writes in three timings and reads in two, which also covers the request to the core domain
and its acknowledge, an ingress beat waiting with s_axis_tready low and four m_axis_tready patterns at A1 and A2,
with a register access in the first cycle after each release. Each run fails unless every output that its resets
lower was seen high before A2 and low after it at least once. The twelve runs take 4.9 s together in Verilator on an
idle machine (7.2 s in s8, beside other jobs); the reset runs take up to 1.1 s and 29,710 cycles.

Run once on release 1.0's RTL (``eco/copy_sources.sh build/tb10 eco/eco1_tb.patch``, the bench patch alone), the nine
runs without resets pass with their usual cycle counts and the three reset runs fail at their first reset after the
random start, in Verilator and in the simulator at the same cycles::

    +test=resets +domain=core +seed=3
    BENCH FAIL: err_ready is 0 before edge A2 of core_clk after core_rst_n fell in cycle 931: it stays high until just
    after A2 (core cycle 932)
    +test=resets +domain=axil +seed=4
    BENCH FAIL: s_axil_arready is 0 before edge A1 of axil_clk after the assertion in cycle 1341, but 1 at the
    assertion: it must hold until A2 (core cycle 1342)
    +test=resets +domain=both +seed=5
    BENCH FAIL: err_ready is 0 before edge A2 of core_clk after core_rst_n fell in cycle 957: it stays high until just
    after A2 (core cycle 958)

Two faults were planted by hand in copies of the patched RTL. The AXI4-Lite readies' clear tied high (finding E1's
failing case) fails the axil and both runs, which see a ready still high after A2. The framer's accept term put back
on tready_q (E3's) passes the three reset runs: the beats that it takes at A1 or A2 are cleared at A3, so nothing reaches
a port, and only the equivalence checks catch it. The README lists this as a weakness.

Port paths
==========

``make port-paths`` walks the timing graph back from each output in func mode, through gates and the flops' set and
clear arcs, and reads the Liberty models for arcs that start at no clock edge:

::

    port-paths: netlist: 0 paths from an input to an output through no register
    port-paths: kura_fcrx_ss.lib: cell kura_fcrx, 100 outputs with 200 arcs, 0 not from a clock edge
    port-paths: kura_fcrx_ff.lib: cell kura_fcrx, 100 outputs with 200 arcs, 0 not from a clock edge
    port-paths: views netlist: 0 paths from an input to an output through no register
    port-paths: PASS no input reaches an output through no register in build/eco1/final/kura_fcrx.v or build/eco1/views

On release 1.0 the same check finds 11 paths in the final netlist and in the views' netlist, from core_rst_n to
s_axis_tready, m_axis_tvalid, err_ready and the three AXI4-Lite readies, and from axil_rst_n to the two response
valids and the three readies, each over the clear arc of a synchronizer flop, and no Liberty arc for any of them.
The backend self-test runs it on 1.0's netlist, on 1.0's views and on a copy of a Liberty model with an added
combinational arc, and each fails as it must (``check-selftest: 9 passed, 0 failed``). ``make reset-to-ports`` gives
1.0's delays along those paths, which the integration notes list, and finds none in 1.1.

Project checks and views
========================

``make eco1-checks`` on the layout of e1, with release 1.1's constraints::

    clock-report: ss core_clk insertion 248.0 to 275.2 ps, mean 259.8, skew 27.2 ps; 404 port registers within 11.8 ps of the mean
    clock-report: ss axil_clk insertion 265.5 to 268.5 ps, mean 266.9, skew 3.1 ps; 93 port registers within 1.7 ps of the mean
    clock-report: func PASS, shift PASS
    vt-share: SLVT 15.8% of 57926 cells, within 28%
    scan-shift: PASS
    reset-x: PASS
    slice-report: 100.0% within 1.0 um (at least 95%), 0 beyond 3.0 um (none allowed), 0 missing
    check-floorplan: pass

delay_second of each domain is now a startpoint of the handshake outputs, so it counts among the port registers.

``make eco1-views`` writes release 1.1's views with release 1.0's view script, run in a folder whose links point it
at 1.1's layout and constraints. ``make eco1-views-readback`` on them, against s8:

::

    readback: func ss setup: sign-off 38.27 ps; ... sign-off's parasitics 38.27 ps (+0.00 ps, within 5 ps); ... the views' parasitics 29.07 ps (-9.20 ps, within 15 ps)
    readback: shift ss setup: sign-off 157.97 ps; ... sign-off's parasitics 158.46 ps (+0.49 ps, within 5 ps); ... the views' parasitics 153.82 ps (-4.15 ps, within 15 ps)
    readback: func ff hold: sign-off 7.10 ps; ... sign-off's parasitics 7.49 ps (+0.39 ps, within 5 ps); ... the views' parasitics 8.04 ps (+0.94 ps, within 5 ps)
    readback: pass

The first readback of these views failed, and showed a fault of the readback rather than of the views. It timed the
views' SPEF without a driving cell, as the views are handed off, while sign-off drives every input with a
BUFx2_ASAP7_75t_L, so on a path from an input it measured the driver's delay along with the two extractions'
difference. In shift mode at SS the worst path of 1.1 starts at core_rst_n, and the views' session read +181.0 ps
against sign-off's +158.0 ps (+23.0 ps, over the 15 ps tolerance). Timed by hand on the same path, the two SPEF
files give +154.2 and +158.8 ps with the driver. The readback now applies sign-off's driver in both sessions. Its
tolerances are derived from the specification's clock uncertainty (the integration notes give the rule), not from
these figures. Rerun on release 1.0's views, the largest difference is 10.5 ps (shift, SS), where the readback of
run s5 read 14.6 ps without the driver.


s9: the release run of release 1.1
==================================

``signoff run signoff/kura_fcrx_eco1.toml --release`` ran whole on the same layout at commit e4f2c6c (final DEF
sha256 2c6144d4a4c985ac..., that of e1 and s8). It took 38 minutes 59 seconds, at most 10.5 GB, beside the fresh
clone's ``make signoff`` (s10) and a CI run, which loaded the machine to about 35. The release bars applied: nothing
is open, signoff/pending holds no row, and the record check compared the 17 recorded items of s8::

    PASS  lock         2 of 2 items passed
    PASS  frozen       5 of 5 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    figures: bench_msps=750 bench_cycles=15145 synth_cells=52261 die_area_um2=31886 core_area_um2=31104
             cell_area_um2=9524.2 wire_length_um=4.5468e+05 power_mw=99.811 period_ns=1 setup_slack_ns=0.038271
             hold_slack_ns=0.007103 timed_endpoints=53363 exceptions=7 excepted_endpoints=4729 max_delays_ns=4.5
    SIGNOFF PASS kura_fcrx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks passed as in s8, with the same figures. ``make eco1-integration-figures INTEGRATION_RUN=s9`` gives
the integration notes' tables for 1.1; they differ from 1.0's by at most 8.0 ps, in the crossings' slack, and the
skew tolerated between the clock pins becomes -21.6 to +27.5 ps (-21.8 to +27.0 ps in 1.0).

CI in a fresh clone of e4f2c6c (``.ci/run`` with an empty HOME) passed, with release 1.1's testbench on its patched
sources among its steps. It took 31 minutes 30 seconds beside s9 and s10; alone, the CI of release 1.0 had taken
about 17::

    signoff run signoff/kura_fcrx_eco1.toml --only design,bench --out build/signoff/eco1_ci
    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        16 of 16 items passed, 253 s
    ci: all steps passed

s10: make signoff in a fresh clone
==================================

``make signoff`` ran in a fresh clone of commit e4f2c6c beside the project's folder (so the lock was compared), with
an empty build folder, on 8 threads, alongside s9 and the CI run for its first hour. It took 1 hour 40 minutes and at
most 10.6 GB in one process: synthesis to release 1.0's views in 6 minutes (14:41:48 to 14:47:45), release 1.0's
sign-off and checks, then the patched sources, their synthesis, the ECO stage (25 s) and 1.1's views by 15:41:50, and
release 1.1's sign-off and checks to 16:22:11. Both final DEF files are those of the runs above (release 1.0 sha256
f2d3f83efde99bed..., release 1.1 2c6144d4a4c985ac...), and the clone's working tree stayed clean, the layout picture
included::

    SIGNOFF PASS kura_fcrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check-selftest: 9 passed, 0 failed
    signoff: release 1.0 passed, release 1.1 follows
    SIGNOFF PASS kura_fcrx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    port-paths: PASS no input reaches an output through no register in build/eco1/final/kura_fcrx.v or build/eco1/views
    eco1-paths: PASS worst slack 103.25 ps at ss
    eco1-paths: PASS worst slack 47.95 ps at ff
    readback: pass
    reset-to-ports: 11 reset-to-output paths at ss     (release 1.0)
    reset-to-ports: 0 reset-to-output paths at ss      (release 1.1)
    eco1-signoff: all passed
    signoff: all passed

The equivalence proof of release 1.1 (``make eco1-equivalence``) passed in the same run. Every figure of the README's
table came out as the table gives it for both releases: the sign-off figures of both
runs, the clock reports (core_clk 259.8 ps mean and 27.2 ps skew at SS, axil_clk 266.8 and 266.9 ps), the SLVT share
(15.8%), the slice report (100% within 1 um), the ECO's new paths (+155.7 ps setup, +71.3 ps hold, +1,762.9 ps
recovery, +48.0 ps removal), the readback's differences and 1.0's reset-to-output delays.
