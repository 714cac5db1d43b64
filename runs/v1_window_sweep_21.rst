==========================================================
Run v1: the WINDOW reset sweep on release 2.1 and on ECO 2
==========================================================

The three reset runs of the testbench end with a sweep of WINDOW writes against the run's reset, written from the
Interface chapter's sections AXI4-Lite, Window writes, Resets at the ports and Collisions and errors. Each point
starts one write and asserts the reset after one core_clk edge from 8 cycles before T to 7 after it, with the
extractor idle, busy, or fetching a block's first context at T + 1 or T + 2. It then reads the entry and compares it
with the response: OKAY must leave the new weight and SLVERR the old one, and a lost response is judged by T as the
chapter's tables give. The testbench's README in the patched copy describes the sweep. The change is
eco/eco2_tb.patch (commit b4f9870), applied to a copy of the sources by eco/copy_sources.sh, and the make targets,
the probe and the variants came with commit 886e935.

On release 2.1's RTL the core and both runs fail, with 16 wrong points each, and the AXI4-Lite run passes. On the
copy with ECO 2's RTL patch all twelve runs pass in the simulator and in Verilator, in 19.6 s together.


Release 2.1
===========

The sweep ran on the RTL of ac855f7 with the testbench patch alone::

    make eco2-sweep-21
    window-sweep: pass +test=resets +domain=axil +seed=4 +period_ns=0.9 (2.3 s): window sweep of axil: 80 points, 0 wrong, at cycle 43219
    window-sweep: rejected +test=resets +domain=core +seed=3 +period_ns=0.9 (3.5 s): window sweep of core: 64 points, 16 wrong, at cycle 157843
    window-sweep: rejected +test=resets +domain=both +seed=5 +period_ns=0.9 (3.6 s): window sweep of both: 64 points, 16 wrong, at cycle 158175

Verilator (``verilator --binary --timing`` on build/eco2/v21/design.json's files, the SRAM models and the cells)
gives the same sweep lines and ends the two runs with::

    BENCH FAIL: window sweep of core: 16 of 64 points wrong (core cycle 157843)
    BENCH FAIL: window sweep of both: 16 of 64 points wrong (core cycle 158175)

These are the wrong points. The offset counts core_clk edges from the write's start S, the reset is asserted a
quarter period after edge C0, and the extractor's state at T is the one that the probe saw. In the grouped rows,
new is the weight that the point wrote and old the one that the entry held before it.

=====  ==========  =======  =========  ==========  =============  =====  ========
Reset  Sweep       Offset   C0         Probe at T  Answer         Reads  Expected
=====  ==========  =======  =========  ==========  =============  =====  ========
core   idle        5        T - 2      idle        SLVERR at T+1  ec4    3c4
core   idle        6        T - 1      idle        SLVERR at T+3  f12    ec4
core   idle        7        T          idle        SLVERR at T+3  9b9    f12
core   busy        8        T + 1      busy        OKAY at T+3    983    156
core   busy        9 - 14   T + 2 - 7  busy        OKAY at T+3    983    new
core   boundary+1  5        T - 2      boundary+1  SLVERR at T+1  8e7    f4d
core   boundary+1  6        T - 1      boundary+1  SLVERR at T+3  498    8e7
core   boundary+1  7        T          boundary+1  SLVERR at T+3  5cd    498
core   boundary+2  5        T - 2      idle        SLVERR at T+1  5f8    107
core   boundary+2  6        T - 1      boundary+2  SLVERR at T+3  c2c    5f8
core   boundary+2  7        T          boundary+2  SLVERR at T+3  285    c2c
both   idle        5 - 7    T - 2 - 0  idle        lost           new    old
both   busy        8 - 11   T + 1 - 4  busy        lost           4d6    new
both   busy        12 - 14  T + 5 - 7  busy        OKAY at T+3    4d6    new
both   boundary+1  5 - 7    T - 2 - 0  boundary+1  lost           new    old
both   boundary+2  5        T - 2      idle        lost           new    old
both   boundary+2  6 - 7    T - 1 - 0  boundary+2  lost           new    old
=====  ==========  =======  =========  ==========  =============  =====  ========

Some lines of the core run::

    window point core idle 5: planned T 30044, T 30044, reset after 30042, SLVERR at 30045, reads ec4, old 3c4, written ec4, expected 3c4
    window point MISS core idle 5: entry reads 00000ec4, expected 3c4
    window point core busy 8: planned T 58060, T 58060, reset after 58061, OKAY at 58063, reads 983, old 983, written 156, expected 156
    window point MISS core busy 8: entry reads 00000983, expected 156
    window point core boundary+1 7: planned T 97854, T 97854, reset after 97854, SLVERR at 97857, reads 5cd, old 498, written 5cd, expected 498
    window point MISS core boundary+1 7: entry reads 000005cd, expected 498

Every answer and answer edge matched the chapter's table, so 2.1's engine is right and only its table is wrong, in
the two ways that the Window writes section names. A write taken at C0, C1 or C2 reaches the table at the first
block boundary after T, before the edge that answers it SLVERR, whenever the extractor is idle or claims a block
there. Behind a busy extractor the same writes stay out of the table, but so do the ones answered OKAY, because a
core reset drops the waiting buffer. With the AXI4-Lite reset alone the core domain never resets, and all 80 points
pass.

The probe (tests/window_sweep) reads the register file's take and the extractor's blk_sync and extractor_idle, and
classes every point by the extractor at T, or at the planned T where the core domain did not take the write (marked
``*``). The letters I and B mark idle and busy, and +1 and +2 a boundary at T + 1 and T + 2::

    core: extractor at T by offset (* where the core domain did not take the write)
      state        -1   0   1   2   3   4   5   6   7   8   9  10  11  12  13  14
      idle          I  I*  I*  I*  I*  I*   I   I   I   I   I   I   I   I   I   I
      busy          I  I*  I*  I*  I*  B*   B   B   B   B   B   B   B   B   B   B
      boundary+1    I  I*  I*  I*  I*  I*  +1  +1  +1  +1  +1  +1  +1  +1  +1  +1
      boundary+2    I  I*  I*  I*  I*  I*   I  +2  +2  +2  +2  +2  +2  +2  +2  +2
    axil: extractor at T by offset (* where the core domain did not take the write)
      state        -1   0   1   2   3   4   5   6   7   8   9  10  11  12  13  14
      idle         I*  I*  I*  I*  I*   I   I   I   I   I   I   I   I   I   I   I
      busy         B*  B*  B*  B*  B*   B   B   B   B   B   B   B   B   B   B   B
      boundary+1  +1* +1* +1* +1* +1*  +1  +1  +1  +1  +1  +1  +1  +1  +1  +1  +1
      boundary+2  +2* +2* +2* +2* +2*  +2  +2  +2  +2  +2  +2  +2  +2  +2  +2  +2
    window-coverage: 208 points in 3 logs, 0 faults

The both run gives the core run's grid, except that its offset -1 is lost as well. A reset asserted at C0 clears the
datapath at C3, so at offsets 0 to 4 the block is gone before T and the write is never taken, and at offset 5
(T = C2) the boundary at T + 2 no longer comes. Every point taken at C0 or earlier is in the state that the sweep
meant, and each reset kind has taken points that are idle, busy, and at T + 1 and T + 2. The grids are the same on the
patched copy. The probe also checks that T from the ports equals the register file's take.


Release 2.2, the patched copy
=============================

``make eco2-bench-runs`` ran the twelve runs of build/eco2/src (both patches) in the simulator, all passing::

    bench-runs: pass +test=resets +domain=core +seed=3 +period_ns=0.9 (3.2 s)
    bench-runs: pass +test=resets +domain=both +seed=5 +period_ns=0.9 (3.4 s)
    bench-runs: 12 of 12 runs passed

The same copy in Verilator, built as sign-off builds the bench and run one after another with design.json's
plusargs, gave the same sweep lines as the simulator:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Verilator (s)
   * - workload
     - 15,153
     - 0.62
   * - rate
     - 12,603
     - 0.52
   * - delays
     - 15,092
     - 0.60
   * - errors
     - 13,837
     - 0.59
   * - commit
     - 9,969
     - 0.46
   * - window
     - 9,717
     - 0.45
   * - over512
     - 8,765
     - 0.39
   * - backpressure
     - 12,221
     - 0.45
   * - registers
     - 20,677
     - 0.85
   * - resets, core
     - 157,843 (29,470 before the sweep)
     - 6.29
   * - resets, axil
     - 43,219 (14,052)
     - 1.76
   * - resets, both
     - 158,175 (29,752)
     - 6.60
   * - All twelve
     -
     - 19.58

No point failed on the patched RTL. ``make eco2-sweep-coverage`` repeats the reset runs under the probe with the
grids above and 0 faults.


Variants that the sweep must reject
===================================

Four hand-made faults of ECO 2's window buffer sit in tests/window_sweep/variants, each a patch applied after
eco2_rtl.patch. ``make eco2-sweep-variants`` copies the sources with each and runs the sweep, which must reject it.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Wrong points
   * - apply_at_take
     - the buffer is applied at T + 1 when that edge is a boundary
     - 6 in core and 6 in both: offsets 6 and 7 (T at C1 and C0), idle and both boundaries
   * - answered_dropped
     - a buffer answered OKAY waits for a boundary, so the reset drops it
     - 7 in core and 7 in both: busy, offsets 8 to 14
   * - answer_in_reset
     - the buffer is applied at E with rst_n_sync low
     - 3 in core and 3 in both: offset 7 (T at C0), idle and both boundaries
   * - boundary_forgotten
     - a boundary at T + 1 or T + 2 is not remembered
     - 1 in axil: boundary+1, offset 4, WINDOW_PENDING still set after E

The last variant only delays the buffer, so the table after a reset is right and the core and both runs pass. The
AXI4-Lite run finds WINDOW_PENDING still set after E, and the wait then stops the run behind its schedule
(``BENCH FAIL: window sweep: edge 20886 has passed``). The check of the runs was itself seen to fail: the sweep on the
patched copy with ``--expect-fail`` fails with "no run rejected the RTL", and a copy whose boundary figure was moved
from 1,048 to 1,050 cycles fails the coverage check at 36 points and the AXI4-Lite run at WINDOW_PENDING.


Not checked
===========

* Sign-off was not run on the ECO configuration, because ``signoff run`` reads the project's design.json. Whether
  sign-off's mutants of the new terms meet the sweep, and the line and branch coverage of the patched RTL, are open.
* The boundary is placed with a figure that the specification does not give: 1,048 cycles from the beat that
  completes block (0,0) to its first context fetch, measured with the probe. The core and both runs cannot see it
  move. Only the probe's coverage check and the AXI4-Lite run would.
* The delays case uses 368 bins of each 512-cycle slot, so the extractor is idle before every boundary. A block
  claimed while the previous one is still being extracted is not swept.
* The sweep reads the table after the reset, not the edge at which the buffer is applied, and shape 3 is read by no
  context. A buffer applied after the first weight load of the block that claimed it would pass.
* The answer edge of a write taken after C2 is not checked, as the chapter gives none. With the AXI4-Lite reset
  alone, the bench's master drops its valids at the assertion, so every request whose beats were taken is passed by
  A2, and the rule on requests passed after A2 is never decided.
* The core and both runs take 6.3 and 6.6 s in Verilator, against 10 s in design.json's bench entry, and the sweep
  moves the watchdog on by 160,000 cycles. The runs on netlists were not timed.
