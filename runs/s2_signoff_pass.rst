===================================
s2: whole sign-off run, SIGNOFF PASS
===================================

The layout was rebuilt from an empty build folder with ``make views`` at commit 2e03e5a (6 minutes 44 seconds on 8
threads, synthesis to the hand-off views), and ``signoff run signoff/kura_fcrx.toml --record`` ran on it whole in 29
minutes. Every check passed in both modes, func and shift, at all three corners. The layout's inputs (RTL,
constraints, flow and settings) are the same at commit c4b450b, which changed only the testbench's delays case.

::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed         note: the design has 52337 of the 106000 cells planned
    PASS  structure    7 of 7 items passed         note: unread inputs that are listed: 17
    PASS  bench        16 of 16 items passed
    PASS  coverage     172 of 172 items passed
    PASS  equiv        6 of 6 items passed         note: compared only with scan_en = 0
    PASS  crossings    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  lvs          7 of 7 items passed         note: asap7 has no LVS deck: ... no device was extracted
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed         note: not a full proof: 806 of 39422 compare points rest on
                                                   20000 random cycles (u_extractor.u_window.prod_im[10] ...)
    PASS  drc          3 of 3 items passed         note: the deck ran on 66 of the die's 330 windows
    PASS  mutants      2 of 2 items passed         (3 survivors, see below)
    PASS  ir           2 of 2 items passed
    figures: bench_msps=750 synth_cells=52383 die_area_um2=31886 cell_area_um2=9948.3 power_mw=100.31
             setup_slack_ns=0.04813 hold_slack_ns=0.008723 timed_endpoints=53362 exceptions=7
    SIGNOFF PASS kura_fcrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - s1
     - s2
   * - Setup slack, SS, func / shift (ps)
     - +29.7 / not read
     - +48.1 / +132.8
   * - Hold slack, FF, func and shift (ps)
     - +9.4
     - +8.7
   * - Static IR drop, VDD
     - 5.29%
     - 1.32% (9.3 mV)
   * - Lines / branches covered
     - 80.1% / 71.7%
     - 99.9% / 99.8%
   * - Mutants caught, all / control
     - 76.7% / 65%
     - 93.3% / 95%
   * - Placed cells (sign-off's count)
     - not read
     - 63,259
   * - Power on the workload
     - 100.1 mW
     - 100.3 mW (macros 69.6)
   * - Clock insertion, skew and port skew at SS
     - not read
     - 279 ps, 29.6 ps, 15.7 ps

Checks that were not applicable: ``antenna`` (the kit has no antenna rules), ``levels`` (one flat level with no
hardened block), ``frozen`` and ``rebuilt`` (nothing listed), ``faults`` (no project fault is listed) and
``record`` (this run wrote runs/signoff.csv).

Follow-up runs.

* func3, ``--only lock,design,bench,coverage,mutants --record`` at commit c4b450b, whose delays case adds a strong
  tone and two delays that put the rotator's product on a rounding tie. Lines and branches 100%, mutants 96.7% of
  all and 100% of control. Survivors 22 (the rotator's real product loses bit 1) and 91 (the last bit of a twiddle
  in the FFT's fourth stage) are now caught.
* The survivor that stays is 13, the SRAM clock inverted at one framer buffer. Every SRAM input is launched by a
  rising edge and every read word is taken by a register, so in simulation without delays a macro clocked on the
  falling edge gives the same cycle results. A check of the macros' outputs would need the testbench to reach
  inside the design, which the sign-off's design check refuses, so no test in the top-level testbench can catch
  it. Static timing would see it as a half-period path.
* The DRC deck ran on a fifth of the die's windows. Run d1, ``signoff run signoff/kura_fcrx.toml --only drc --seed
  N`` with N = 1 to 4 on the same layout, drew four more sets of 66 windows. All passed with 0 violations (107,403,
  107,298, 109,116 and 108,772 markers in rules that stock blocks break too, which are not judged). The report does
  not say which windows were drawn, so the overlap of the five draws is not known.
* The router's own check reported 140 markers after detailed routing (build/flow/eco/drc.rpt): 70 shorts and 70
  end-of-line spacing markers, all on M4 at x = 142.182 um, on the 35 ingress pins (s_axis_tdata, tlast, tvalid and
  tready), each listed twice. Every marker has zero width and lies between a pin and the routing blockage that
  stands for the notch in the rectangular database::

      violation type: Short
          srcs: net:s_axis_tdata[0] obstruction:
          bbox = (142.1810, 73.8720) - (142.1830, 73.8960) on Layer M4

  The notch is outside the block's L, so the pins end on the block's edge, and sign-off's routing and DRC checks
  pass on the same layout.
