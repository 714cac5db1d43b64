=======================================================
g3: first layout of the grade to GDS, and its sign-off
=======================================================

The flow of commit bea3de4 (the RTL of ddc052f, the floorplan of 2487b41) took the grade from synthesis to the
hand-off views without a change to the clock tree, routing or finishing settings of release 1.0: clock tree, repair
and routing in 1 min 46 s on 8 threads, finishing and views in 2 min 28 s. The router's own check reported 0
markers. At global routing the router's forecast found the tightest area at (194.9, 49.0) um, beside stage 3's delay
line, asking 119% of what detailed routing fills with ease, over 1% of the die; the first routes overflowed by 15
tracks and the congestion iterations took that to none, with 0.3% of the die above 100% at the end.

The flow's own timing, on flow.sdc with scan_en free:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Detailed placement, ideal clocks
     - -26.1
     - not timed
   * - After the clock tree and its repair
     - +20.6
     - +6.4
   * - Global routes, before repair
     - +20.0
     - -3.5
   * - Global routes, repaired
     - +52.5
     - +7.4
   * - Detailed routes, extracted
     - +58.3
     - +6.6

The clock tree kept release 1.0's design and was checked against the shorter period rather than changed. The SRAM
clocks lead the registers that launch into them by 85.5 ps on average, within the target of 80 +/- 10 ps, with no
delay stage; hold repair added 13 buffers at SRAM inputs, and none misses hold at FF. The mean insertion at SS is
271.6 ps for core_clk and 271.2 ps for axil_clk after one delay stage on axil_clk's root.

The whole sign-off (``signoff run signoff/kura_fcrx_900ps.toml``, 23 minutes) gave:

::

    PASS  slack        45 of 45 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed   note: the deck ran on 74 of the die's 368 windows
    PASS  mutants      2 of 2 items passed   note: survivor 15 (all): rtl/sram_sp_256x64.sv:11: ... rclk inverted
    PASS  rtl          7 of 7 items passed   note: not a full proof: 1176 of 43373 compare points rest on 20000
                                             random cycles
    ERROR power        error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=0.9, ...
    ERROR ir           (the same)
    ERROR record       runs/signoff.csv has no row for kura_fcrx_900ps: run once with --record, and commit it
    figures: bench_msps=750 bench_cycles=15153 synth_cells=57495 die_area_um2=33804 core_area_um2=32998
             cell_area_um2=10353 period_ns=0.9 setup_slack_ns=0.065763 hold_slack_ns=0.009529 grade_msps=833.3
    SIGNOFF FAIL kura_fcrx_900ps (not signed off): 26 passed; failed: power, ir, record

Setup is +65.8 ps at SS in func mode and hold +9.5 ps at FF. The three failures were the configuration's: the power
workload named the run by its plusargs with a space, where sign-off joins them with commas, and the grade had no
recorded figures yet. Commit bea3de4 names the run ``test=workload,period_ns=0.9``; run g4 records the figures.

The project's own checks on this layout (``make backend-checks``, 11 min 39 s) passed: clock slew at most 49.0 ps at
SS against 60 ps, core_clk insertion 241.7 to 270.5 ps at SS (28.8 ps of skew) with the 406 port registers of func
mode within 12.0 ps of the mean, SLVT 13.8% of 62,125 cells, the scan shift of all 16 chains (14,128 flops) with no
mismatch, and the four-state run with none of the 12 control outputs unknown after reset. The equivalence proof of
the stitched placement against the RTL passed (``make equivalence``, 58 s), as did the floorplan check (54.9% after
placement, die 33,804 um\ :sup:`2` within 34,000) and the self-test of the placed checks (13 cases).
