=====================================================
Runs w2 to w5: layouts of release 2.1 and their fixes
=====================================================

Each run is ``make views`` from the sources of its commit, on four threads, about five minutes to the final layout.

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 30

   * - Run
     - Commit
     - What changed
     - Outcome
   * - w2
     - 84e166c
     - Release 2.0's flow with the SRAM gates of run w1 and the timing loops' gates
     - Closed in the layout tool. Its sign-off (run w3) failed only the RTL check.
   * - w3
     - 00dc215
     - ``signoff run --record`` on w2
     - SIGNOFF FAIL, 27 passed, rtl in error. Power 87.79 mW.
   * - w4
     - ddbe0af
     - The timing loops' stage arrays split into one signal per stage
     - The same layout figures as w2. One SRAM pin led by 67.6 ps.
   * - w5
     - b5d202d
     - SRAM tree fed ahead of the root buffer, a delay stage per gate
     - Every SRAM pin within 80 +/- 10 ps. Signed in run w6.

The RTL check (w3)
==================

Sign-off's RTL check stopped before comparing anything::

    ERROR rtl          0 of 1 items passed, 257 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The timing loops' update stages had been two-entry arrays (``update_user[1:2]`` and three more), with entry 1 written
in one process and entry 2 in another. Once the two processes took clocks of their own (commit 12dc4e2), the RTL
reader kept each array as a memory with write ports on two clocks, which its memory mapping leaves as ``$mem_v2``.
A Yosys run on the unit alone showed the four memories, and none once each entry became a signal of its own (commit
ddbe0af). The bench runs, the unit tests and the comparison with release 2.0 pass on the split RTL. The other 27
checks of w3 passed, with power at 87.79 mW, setup +40.5 ps and hold +8.6 ps.

The SRAM clock lead (w4, w5)
============================

With the gate's delay inside the lead, the register tree and the SRAM tree met the lead on average (80.8 ps in w2
and w4) but not at every pin: stage 1's read clock led its launching registers by 67.6 ps, because those registers
sit late in the long FFT's gated branch. Run w1, on a different placement, had 72.6 ps there. The plan asks for 80 +/-
10 ps at every macro pin, so the clock-tree script now does what the plan describes:

* The SRAM tree's root buffer is placed beside the register tree's root buffer and fed from the clock port, ahead of
  it. A first try that left the SRAM root where the builder had put it loaded the port net with a long wire, and the
  clock report failed on 103.2 ps of slew at the two root buffers' inputs.
* Fed from the port, the pins led by 86.7 to 104.1 ps. Each gate whose pin leads by more than 90 ps gets a delay
  stage, the one of eight buffers (BUFx2 to BUFx12f, LVT and SLVT) that brings it nearest 80 ps without going below
  70. A stage on one gate moved a neighbour on a shared net by up to 7 ps, so the pins are gone through until all
  lie within the tolerance, which took two passes and 11 stages.

::

    cts: SRAM tree fed ahead of the register tree's root buffer, leads 86.7 to 104.1 ps
    cts: SRAM clocks lead their registers by 83.4 ps on average, 79.9 to 89.3 ps (0 delay stages, 11 at gates)

On the final layout of w5, extracted, the clock report gives 74.9 to 86.2 ps at SS and 46.7 to 52.1 ps at FF, slew
at the 12 pins of at most 44.0, 29.2 and 21.3 ps at SS, TT and FF, and a worst clock slew of 48.3 ps. The clock report
now fails a pin outside the tolerance, which its self-test case late-sram-gate shows with three buffers ahead of one
gate.

.. list-table:: Layout tool, final layouts
   :header-rows: 1
   :widths: 40 14 14

   * - Figure
     - w2, w4
     - w5
   * - Setup after the ECO stage, SS func
     - +25.6 ps
     - +24.8 ps
   * - Hold after the ECO stage, FF
     - +9.1 ps
     - +7.1 ps
   * - Setup in shift, SS
     - +244.5 ps
     - +253.9 ps
   * - Global route overflow, router markers
     - 0, 0
     - 0, 0
   * - SRAM leads at SS (w4 after the clock tree, w5 extracted)
     - 67.6 to 86.0 ps
     - 74.9 to 86.2 ps
