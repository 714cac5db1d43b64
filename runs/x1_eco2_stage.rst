==================================================
Run x1: ECO 2's layout stage and release 2.2
==================================================

ECO 2 changes how the register file applies a WINDOW write, as eco/eco2_rtl.patch gives it: three new registers
(window_age[1:0], window_seen) and a new apply_window, which gates the 128 entry gates of the window table and
clears window_pending. It is applied to the routed database of release 2.1 (build/flow/final, final DEF sha256
1c566393...), which stays as it is. The patched sources are a copy in build/eco2/src.

x1: the ECO stage
=================

No net of 2.1 carries the new terms and the layout has no spare cells, so the stage (``make eco2``, eco/eco2.tcl,
commit 1ebd4d2 and, with only its log lines changed, 863ddb3) adds ten cells. The flops carry the names that synthesis gives the patched RTL. The logic reuses the existing
window_write, rst_n_sync and boundary nets, and apply_window keeps its AND gate (u_regs._06849_), so the decoders
of the 128 entry gates are untouched. A brute-force comparison of the gates against the patch over all 128 input
and state combinations found no difference before the stage was written, and the equivalence proof below confirms it
on the routed netlist.

.. list-table:: Cells added
   :header-rows: 1

   * - Instance
     - Master
     - Place (um)
     - Function
   * - u_regs.window_age[0]$_DFFE_PP_
     - SDFHx1_ASAP7_75t_L
     - (49.140, 25.110) MX
     - window_age[0], shown inverted on QN
   * - u_regs.window_age[1]$_DFFE_PP_
     - SDFHx1_ASAP7_75t_L
     - (48.600, 25.380) R0
     - window_age[1]
   * - u_regs.window_seen$_DFF_P_
     - SDFHx1_ASAP7_75t_L
     - (52.056, 23.760) R0
     - window_seen
   * - u_regs.eco2_age0
     - INVx1_ASAP7_75t_L
     - (49.302, 23.220) R0
     - window_age[0] itself
   * - u_regs.eco2_age0_next
     - AOI21x1_ASAP7_75t_L
     - (49.248, 24.570) MX
     - next window_age[0]
   * - u_regs.eco2_age1_next
     - AOI21x1_ASAP7_75t_L
     - (48.600, 24.300) R0
     - next window_age[1]
   * - u_regs.eco2_seen_next
     - AOI21x1_ASAP7_75t_L
     - (50.004, 24.840) R0
     - next window_seen
   * - u_regs.eco2_wait
     - OA211x2_ASAP7_75t_L
     - (52.380, 24.840) R0
     - out of reset, no boundary now, and at E none seen
   * - u_regs.eco2_keep
     - AO211x2_ASAP7_75t_L
     - (46.872, 22.680) R0
     - a held write stays (the complement of the apply term)
   * - u_regs.eco2_apply
     - INVx1_ASAP7_75t_L
     - (50.220, 33.750) MX
     - the apply term

Two pins of 2.1 move: u_regs._06849_/B from the boundary net (u_regs._02717_) to the apply term, and
u_regs._08791_/A2, window_pending's next state, from the boundary's complement (u_regs._02718_) to the keep term.
The flops hang on clknet_leaf_65_core_clk, the nearest ungated leaf of the register tree and window_pending's own,
and take the scan enable of their chain neighbour (net4697). They sit in one link of chain 6, between
u_regs.tlast_flag and u_regs.enabled_count[5], both on the same leaf, which adds about 7.5 um of scan wire. Chain 6 was
among the shortest, so the core chains now run from 935 to 938 flops, and ``eco2-checks`` gives the floorplan check
``--chain-spread 3``. The new chain description is build/eco2/scan_chains.json.

The stage took 52 to 72 s. It took fillers out in a 6 um box round the seeds, legalized the ten cells with every other
cell locked, and filled the rows again. Eighty fillers of 2.1 went and sixteen new ones came, all in row gaps that a
new cell took sites in, and no other cell changed master, place or orientation. On placement estimates the new flops' inputs
held at least 16.7 ps at FF (the scan link into window_age[0]), above the 5 ps margin, so no hold buffer was
added. Eight nets of 2.1 changed pins and were routed again, and the router moved no neighbour::

    eco2: 10 new nets; wires taken off 8 nets: clknet_leaf_65_core_clk net3128 net3176 net4697 u_regs._02369_
          u_regs._02717_ u_regs._02718_ u_regs._04654_
    eco2: 0 router violations
    eco2: 0 antenna violations
    eco2: 0 wiring faults
    eco2: every cell of 2.1 kept; fillers 80 out and 16 in beside the new cells
    eco2: 8 nets of 2.1 routed again, 0 of them neighbours that no pin change touched (none)

DRT-1231 did not occur. Two runs of the stage wrote the same DEF (sha256 95d7bb91...). On the stage's own extraction
the worst slacks of the whole layout are those of 2.1:

.. list-table:: Worst slack on the stage's extraction (ps)
   :header-rows: 1

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func_ss
     - +24.83
     - +24.83
     - +29.12
     - +29.12
   * - func_ff
     - +186.37
     - +186.38
     - +7.09
     - +7.09
   * - shift_ss
     - +253.86
     - +253.91
     - +29.12
     - +29.12
   * - shift_ff
     - +651.23
     - +651.25
     - +7.09
     - +7.09

The stage's guards were seen to fail. Its first run stopped at the check of the nets it reads, which then compared
inverter counts rather than their parity (rst_n_sync reaches rebuffer3128 through two inverters). A copy of the
stage that left the register file's cells unlocked stopped at the cell check::

    eco2: FAIL u_regs._06697_ (AND5x1_ASAP7_75t_L) changed: AND5x1_ASAP7_75t_L {49464 23220} R0 to
          AND5x1_ASAP7_75t_L {49518 23220} R0

The new paths
-------------

``make eco2-paths ECO2_SIGNOFF=build/signoff/eco2_b`` times 597 paths a corner by name, in both modes, on the
parasitics of sign-off run eco2_b, and every one passed. The worst of each group, in ps:

.. list-table::
   :header-rows: 1

   * - Paths
     - Check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - window_write and the new flops into the new flops' D
     - setup / hold
     - +265.6 / +67.2
     - +522.5 / +28.4
     - +441.0 / +67.2
     - +772.5 / +28.4
   * - the new flops to window_pending
     - setup / hold
     - +621.6 / +117.0
     - +739.5 / +54.2
     - +9721.6 / +117.0
     - +9839.5 / +54.2
   * - the new flops to the 128 table gates
     - setup / hold
     - +335.4 / +235.5
     - +591.0 / +122.2
     - +9435.4 / +235.5
     - +9691.0 / +122.2
   * - apply_window to each of the 128 table gates
     - setup / hold
     - +106.2 / +220.6
     - +469.1 / +114.9
     - +281.4 / +220.6
     - +694.2 / +114.9
   * - the keep term into window_pending
     - setup / hold
     - +365.0 / +117.0
     - +603.4 / +54.2
     - +495.5 / +117.0
     - +800.8 / +54.2
   * - a block boundary through the wait term
     - setup / hold
     - +106.2 / +246.2
     - +469.1 / +127.3
     - +9206.2 / +246.2
     - +9569.1 / +127.3
   * - rst_n_sync and its complement through the new terms
     - setup / hold
     - +158.9 / +205.5
     - +480.0 / +110.7
     - +281.4 / none
     - +694.2 / none
   * - scan links into, between and out of the new flops
     - setup / hold
     - +751.4 / +45.3
     - +808.5 / +16.6
     - +9851.4 / +45.3
     - +9908.5 / +16.6
   * - scan_in[6] into chain 6, chain 6 to scan_out[6]
     - setup / hold
     - +284.2 / +83.7
     - +406.1 / +32.3
     - +9384.2 / +83.7
     - +9506.1 / +32.3

In shift mode the reset port drives rst_n_sync past the synchronizer under the mode's 1,500 ps reset bound, with
hold left out by the constraints' false path, so those paths have no hold check there. In func mode no path runs
from core_rst_n or axil_rst_n to a table gate's enable. The worst setup path, +106.2 ps at SS, runs from the
extractor's state through the boundary OR, the wait, keep and apply terms and u_regs._06849_ to entry gate 100.

A run on 2.1's database stopped with "no flop u_regs.window_age\[0\]$_DFFE_PP_", and one with core_clk at 500 ps
failed 139 checks, so the check fails on what it should.

The project's own checks
------------------------

``make eco2-checks`` passed on the ECO layout in 12 minutes 49 seconds: both clock reports (the twelve SRAM clock
pins lead by 74.9 to 86.2 ps at SS, skew 28.0 ps at SS), Vt share (SLVT 10.6% of 63,523 cells), scan shift through
all 16 chains with the new description (chain 6: 938 flops, 947 bits compared, 0 mismatches), four-state reset (12
control outputs, 0 unknown values), port paths, the slice report and the floorplan check (synthesized cells and
macros 14,629.2 um2 against the ceiling of 14,758.8 um2). With the default spread of one flop the floorplan check
fails, as it should::

    check-floorplan: FAIL core chains range from 935 to 938 flops, more than 1 apart

``make eco2-equivalence`` proved the ECO netlist equal to the patched RTL in under two minutes of search, with
scan_en at 0 and a clear that ends at a clock edge taken as settled. Tools (tools/README.rst) quotes the verdict.

Sign-off runs
=============

A first run of ``signoff run signoff/kura_fcrx_900ps_eco2.toml --only frozen,goals`` (eco2_frozen_probe) found no
change to ports, pins, pin order, outline or placement, with cells_added = 10 and nets_rerouted = 18: the eight nets
of 2.1 and the ten new ones. The sign-off's placement comparison leaves fillers out, so no except list was needed.

The first whole run (eco2_a, all cores) was ended by the kernel's out-of-memory killer after 15.5 minutes, while
other jobs on the machine compiled testbenches; sign-off's own process held 9.4 GB. Its tools went on without it
and were stopped by hand. The second, ``signoff run -j 8 signoff/kura_fcrx_900ps_eco2.toml --out
build/signoff/eco2_a``, took 31 minutes and at most 10.1 GB in one process. Every check passed but the record,
since runs/signoff.csv had no row for the configuration yet::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        45 of 45 items passed
    PASS  goals        6 of 6 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for kura_fcrx_900ps_eco2: run once with --record, and commit it
    SIGNOFF FAIL kura_fcrx_900ps_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt,
    levels, faults

The third, ``signoff run -j 8 signoff/kura_fcrx_900ps_eco2.toml --record --out build/signoff/eco2_b``, took 40
minutes beside two equivalence runs and at most 13.0 GB in one process, and wrote the configuration's rows to its
own copy of runs/signoff.csv. The rows that the repository keeps are those of run x2, on the configuration with both
patches::

    PASS  frozen       5 of 5 items passed, 371 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_msps=750 bench_cycles=15153 synth_cells=57000 die_area_um2=33804 core_area_um2=32998
             cell_area_um2=10423 wire_length_um=4.368e+05 power_mw=87.849 period_ns=0.9 setup_slack_ns=0.039045
             hold_slack_ns=0.006854 timed_endpoints=58670 exceptions=7 excepted_endpoints=5003 max_delays_ns=4.5
             grade_msps=833.33
    SIGNOFF PASS kura_fcrx_900ps_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every goal is met: cells_added 10 (at most 10), nets_rerouted 18 (at most 28), 87.849 mW (at most 95), die area
33,804 um2 (at most 34,000) and 833.33 MS/s (at least 833). The views of 2.2 read back against eco2_b within every
tolerance (``make eco2-views-readback ECO2_SIGNOFF=build/signoff/eco2_b``, 10 minutes): func SS setup 39.05 ps in
sign-off, 39.04 ps on its parasitics and 33.67 ps on the views' own. Those views carried the layout tool's own
extraction. With the view writer of run v2 the views' parasitics are sign-off's, and against run x2 the largest
difference is 0.88 ps (run x2's record).

.. list-table:: Release 2.1 (run w7) and release 2.2
   :header-rows: 1

   * - Figure
     - 2.1 (w7)
     - 2.2 (eco2_a)
   * - Synthesized cells
     - 57,454
     - 57,000
   * - Setup slack, worst, SS
     - +39.0 ps
     - +39.0 ps
   * - Hold slack, worst
     - +6.85 ps
     - +6.85 ps
   * - Power on the workload
     - 87.84 mW
     - 87.85 mW
   * - Timed endpoints, excepted endpoints
     - 58,658, 4,741
     - 58,670, 5,003
   * - Cell area
     - 10,421 um2
     - 10,423 um2
   * - Wire length
     - 436,731 um
     - 436,804 um

The synthesis of the patched RTL gives 454 cells fewer than 2.1's, from the tool's own choices elsewhere, and the
area ceiling counts that netlist. The 262 more excepted endpoints are 131 endpoints under both the reset bound and
its hold false path. In shift mode the reset ports reach 2,493 endpoints of 2.2's layout against 2,362 of 2.1's: the
128 table gates' enables, through the keep and wait terms, and the three new flops' D pins, through window_write.

What failed or went unchecked
=============================

- In eco2_a and eco2_b the bench and the mutants ran on 2.1's testbench, since eco/eco2_tb.patch was not yet in the
  configuration's copy. The bench passed all twelve runs, but none of the 50 mutants drawn lies in the patch's lines
  of reg_file.sv. Survivor 25 is 2.1's. Run x2, with the WINDOW sweep in the bench, drew the same 50 mutants, so
  sign-off's mutants still do not show that the testbench tells the new apply rule from the old. The sweep's and the
  register unit test's faulty variants show it (run v1, ``make eco2-unit``).
- Sign-off's DRC draws 74 of the die's 368 windows. In eco2_a and eco2_b, windows 31 and 55 take eight of the new
  cells, whole or in part; window_seen and eco2_wait lie in no drawn window. ``--only drc --seed 2`` (eco2_drc_s2,
  PASS) and seed 3 drew none that holds them either. Seeds 3 and 4 were stopped by hand before they ended, to
  leave memory to the release runs x3 and x4. The router's own check covers the whole layout with 0 markers, and both
  cells stand on legal sites (sign-off's placement check).
- The equivalence check fails on a bad input only by running out of time. Release 2.1's netlist against 2.2's RTL,
  and the ECO netlist with the wait gate's boundary input moved to the uninverted net, each ended without a verdict
  after 1,800 s, which the equivalence script counts as a failure. Neither run named the difference.
- The stage has no way round DRT-1231, which did not occur: the router would stop the stage with it.
- eco2_b's run folder was emptied after the run. A dry run, ``make -n eco2-signoff ECO2_SIGNOFF=build/signoff/eco2_b``
  and ``make -n signoff``, still ran the recipes, since each line holds ``$(MAKE)``; the sign-off runs that they started
  emptied build/signoff/eco2_b and ended within a minute. eco2_b's lines above come from its console output, and
  eco2_a's folder, from the same layout, holds every report but the record's.
- ``make eco2-signoff`` and ``make signoff`` were not run as single commands. Their parts were: the sign-off runs
  above, ``eco2-checks``, ``eco2-equivalence``, ``eco2-paths`` and ``eco2-views-readback``.
