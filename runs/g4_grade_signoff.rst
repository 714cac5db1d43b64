=================================================
g4: whole sign-off of the grade, figures recorded
=================================================

``signoff run signoff/kura_fcrx_900ps.toml --record`` ran whole on the layout of run g3 (the flow of commit bea3de4,
which commit a7bd232 and every later commit build), with the power workload named by its run. It took 25 minutes 30
seconds beside a fresh clone's flow. Every check passed in both modes at all three corners, and runs/signoff.csv holds
the grade's 16 figures (commit a7bd232).

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    4 of 4 items passed
    PASS  coverage     172 of 172 items passed
    PASS  macros       15 of 15 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_msps=750 bench_cycles=15153 synth_cells=57495 die_area_um2=33804 core_area_um2=32998
             cell_area_um2=10353 wire_length_um=4.3277e+05 power_mw=111.01 period_ns=0.9 setup_slack_ns=0.065763
             hold_slack_ns=0.009529 timed_endpoints=58628 exceptions=7 excepted_endpoints=4741 max_delays_ns=4.5
             grade_msps=833.33
    SIGNOFF PASS kura_fcrx_900ps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals are bench_msps (750.0, at least 750.0), grade_msps (833.3, at least 833.0) and die_area_um2 (33,804
um\ :sup:`2`, at most 34,000).

.. list-table:: Release 2.0 against release 1.1
   :header-rows: 1

   * - Figure
     - 1.1 (run s8, 1.0 ns)
     - 2.0 (run g4, 0.9 ns)
   * - Synthesized cells
     - 52,383
     - 57,495
   * - Cell area
     - 9,524 um\ :sup:`2`
     - 10,353 um\ :sup:`2`
   * - Die area
     - 31,886 um\ :sup:`2`
     - 33,804 um\ :sup:`2`
   * - Setup slack at SS, func
     - +38.3 ps
     - +65.8 ps
   * - Hold slack at FF
     - +7.1 ps
     - +9.5 ps
   * - Power on the workload
     - 99.8 mW
     - 111.0 mW
   * - Wire length
     - 454,688 um
     - 432,769 um

Worst paths of each cause at SS in func mode and at FF, on sign-off's parasitics (``make worst-paths``):

.. list-table::
   :header-rows: 1

   * - Cause
     - Setup at SS (ps)
     - Worst setup path
     - Hold at FF (ps)
   * - Multiplier and other datapath
     - +62.4
     - u_fft.u_twiddle4.twiddle_re[2] to u_twiddle4.u_multiplier.split_ir_lo[22]
     - +9.5 (a scan link in stage 4's delay line)
   * - SRAM read to butterfly
     - +90.8
     - stage 2's delay line rdata_out[32] to u_fft.u_stage2.pipe_output[15]
     - not among the 3,241 worst hold endpoints
   * - Turns the notch's corner
     - not among the 4,211 worst setup endpoints
     - none
     - not among them
   * - Port
     - +73.6
     - m_axis_tready to u_egress.fill[2]
     - +10.7 (s_axil_awaddr[7])
   * - Crossing between core_clk and axil_clk
     - +128.0
     - u_axil.req_write to u_regs.read_window[11]
     - +23.5
   * - Context fan-out
     - +260.0
     - u_regs.active[0][0] to u_extractor.u_select_gate
     - not among them

The worst path of the block is now a split product's first stage in the W8 twiddle multiplier; the notch's corner
has left the worst paths.

The views readback (``make views-readback`` on this run's parasitics) passed 15 of its 16 timing checks. In shift mode
at SS the timer on sign-off's parasitics read 277.02 ps against sign-off's 282.15 ps (-5.13 ps, beyond the 5 ps
rule); on the views' own parasitics 272.12 ps (-10.03 ps, within 15 ps). The path starts at core_rst_n, whose input
delay counts from a reference register: sign-off's session chose u_regs.tlast_count[3], while the views' constraints
name u_egress.g_skid[3].pipe_skid[0], which the layout tool's extraction placed nearest the mean arrival and sign-off's
extraction puts 5.1 ps later. The largest difference on the other checks is -7.45 ps (func SS setup on the views'
parasitics). The miss stands in signoff/pending under views-readback.


Runs g5 and g6: release run and fresh clone
===========================================

The release run g5 (``signoff run signoff/kura_fcrx_900ps.toml --release``, commit a7bd232, the same layout) passed
with nothing open and the recorded figures compared, in 35 minutes 39 seconds beside run g6::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS kura_fcrx_900ps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run g6 is ``make signoff`` in a fresh clone of a7bd232, with build/ a link to an empty folder outside the checkout. It
took 63 minutes 36 seconds on 8 threads beside runs g5 and CI. It rebuilt the layout from the sources with the same DEF
(sha256 87479f0ed48325f5...; the GDS differs in its time stamp), and its sign-off printed the same figures line as run
g4. The lock check had nothing to compare in a clone outside the project's folder, so the run counts 28 passed with
lock not applicable. The project's checks followed::

    SIGNOFF PASS kura_fcrx_900ps: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    clock-report: func PASS / shift PASS
    vt-share: SLVT 13.8% of 62125 cells, within 28%
    scan-shift: PASS (16 chains, 14128 flops)
    reset-x: 12 control outputs watched for 64 cycles after release, 0 unknown values
    check-selftest: 9 passed, 0 failed
    slice-report: word: 3968 bits, split: 1240 bits, each 100.0% within 1.0 um
    check-floorplan: die bounding box 33804 um2, budget 34000 um2
    signoff: all passed

CI (``.ci/run`` with an empty HOME in a fresh clone of commit 2295867) passed in 19 minutes 6 seconds, beside runs g6
and g7.


The views' reference register
=============================

The readback's miss came from how the views' constraints were written. The mode sessions of ``flow/views.tcl`` read
the constraints without parasitics, so the register nearest the mean clock arrival, which the views' SDC then names
as the reference of every port delay, was chosen on unextracted wires. Commit 32aa066 extracts the wires in those
sessions first; the layout itself is unchanged. The views' SDC now names u_regs.g_weight[105].entry_q[9] for core_clk
and u_axil.w_data[12] for axil_clk, and the readback on run g7's parasitics passes all 16 checks::

    readback: shift ss setup: sign-off 282.15 ps; timer on sign-off's parasitics 281.08 ps (-1.07 ps, within 5 ps);
              timer on the views' parasitics 276.98 ps (-5.17 ps, within 15 ps)
    readback: func ff setup: sign-off 200.47 ps; timer on sign-off's parasitics 201.82 ps (+1.35 ps, within 5 ps);
              timer on the views' parasitics 201.72 ps (+1.25 ps, within 15 ps)
    readback: pass

Run g7 is the release run on commit f3ae801, with the readback's row still in signoff/pending: SIGNOFF PASS, 29
passed, record 18 of 18, in 26 minutes 55 seconds.

Run g9 is the release run of the release commit 32aa066 on the same layout, in 39 minutes 51 seconds beside run g8::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS kura_fcrx_900ps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run g8 is ``make signoff`` followed by ``make views-readback`` in a fresh clone of 32aa066, with build/ a link to an
empty folder outside the checkout. It took 73 minutes 22 seconds on 8 threads beside run g9. The DEF is the same as
run g3's (sha256 87479f0ed48325f5...), the sign-off printed run g4's figures line, and every check passed::

    SIGNOFF PASS kura_fcrx_900ps: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    check-selftest: 9 passed, 0 failed
    signoff: all passed
    readback: shift ss setup: sign-off 282.15 ps; timer on sign-off's parasitics 281.08 ps (-1.07 ps, within 5 ps)
    readback: pass
