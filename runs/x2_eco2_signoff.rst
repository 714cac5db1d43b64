===================================================
Run x2: sign-off of release 2.2 and its own checks
===================================================

Run x2 is the whole sign-off of ECO 2's layout (run x1's DEF, sha256 95d7bb91...) with the ECO configuration,
``signoff run -j 8 signoff/kura_fcrx_900ps_eco2.toml --record``, at commit 317b724's sources (the record itself is
that commit). The configuration's design is the patched copy in build/eco2/src with both eco/eco2_rtl.patch and
eco/eco2_tb.patch, so the bench, gate simulation, coverage and mutants ran the testbench with the WINDOW reset sweep
in its three reset runs. It took 41 minutes on 8 cores beside another sign-off run.

::

    PASS  frozen       5 of 5 items passed, 478 s
    PASS  slack        45 of 45 items passed, 618 s
    PASS  equiv        6 of 6 items passed, 1128 s
    PASS  coverage     172 of 172 items passed, 1382 s
    PASS  rtl          7 of 7 items passed, 1716 s
    PASS  bench        16 of 16 items passed, 1768 s
    PASS  gatesim      24 of 24 items passed, 2301 s
    PASS  drc          3 of 3 items passed, 2357 s
    PASS  ir           2 of 2 items passed, 2374 s
    PASS  mutants      2 of 2 items passed, 2454 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kura_fcrx_900ps_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals and the frozen items::

    goals cells_added pass 10 (at most 10)
    goals nets_rerouted pass 18 (at most 28)
    goals power_mw pass 87.849 (at most 95)
    frozen ports, pins, pin_order, outline, placement: 0 changes each

Sign-off counts 18 nets routed again where the stage counted 8 of 2.1's nets and 10 new ones. The stage's target of 28
allowed ten neighbours that the router did not need to move.

.. list-table:: Release 2.2 against release 2.1 (run w6)
   :header-rows: 1

   * - Figure
     - w6
     - x2
   * - Setup slack at SS, func and shift
     - +39.0 and +263.8 ps
     - +39.0 and +263.9 ps
   * - Hold slack at FF
     - +6.9 ps
     - +6.9 ps
   * - Power on the workload
     - 87.84 mW
     - 87.85 mW
   * - Static IR drop
     - 1.15%
     - 1.15% (VSS, 8.04 mV)
   * - Placed cells, cell area
     - 63,513, 10,421 um2
     - 63,523, 10,423 um2
   * - Registers
     - 14,135
     - 14,138
   * - Mutants caught (all, control)
     - 96.7%, 100%
     - 96.7% (29 of 30), 100% (20 of 20)

Sign-off's mutant draw fell on none of the three new registers or the new apply term. Its one survivor is release
2.1's: the test enable of stage 3's read gate stuck at 1, which the SRAM unit test catches (tests/unit/README.rst).
The new terms meet the four faulty variants of the WINDOW sweep (``make eco2-sweep-variants``) and the four of the
register unit test (``make eco2-unit``) instead.

The project's own checks on the same layout all passed (``make eco2-checks``, ``make eco2-paths``,
``make eco2-equivalence``, ``make eco2-views-readback``)::

    clock-report: ss core_clk worst clock slew 48.3 ps against 60.0 ps
    clock-report: SRAM u_bins.u_half0.u_macro/clk lead 74.9 ps at SS, 46.7 ps at FF; slew 43.0, 28.4, 20.7 ps at SS, TT, FF
    vt-share: SLVT 10.6% of 63523 cells, within 28%
    scan-shift: 16 chains, 14131 flops, netlist build/eco2/final/kura_fcrx.v
    scan-shift: PASS
    reset-x: PASS
    port-paths: PASS no input reaches an output through no register in build/eco2/final/kura_fcrx.v or build/eco2/views
    slice-report: pass
    check-floorplan: 16 chains, 14131 scan flops, core chains of 935 to 938
    check-floorplan: pass
    eco2-checks: all passed
    eco2-paths: func_ss setup   worst   106.20 ps  apply_window to table gate 100
    eco2-paths: func_ff hold    worst    16.58 ps  scan into u_regs.window_age[0]
    eco2-paths: PASS 597 checks at ss (build/eco2/reports/paths_ss.rpt)
    eco2-paths: PASS 597 checks at ff (build/eco2/reports/paths_ff.rpt)
    readback: shift ss setup: sign-off 263.87 ps; timer on sign-off's parasitics 262.99 ps (-0.88 ps, within 5 ps); timer on the views' parasitics 262.99 ps (-0.88 ps, within 15 ps)
    readback: pass

``make eco2-equivalence`` proved the layout netlist equal to the synthesized patched RTL, with scan_en at 0, from a
reset, and with a clear that ends at a clock edge taken as settled, as release 2.1's proof does. Tools (tools/README.rst)
quotes the verdict.
