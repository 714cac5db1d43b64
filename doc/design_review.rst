=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and
the plan. Findings R1 to R13 come from that review and S1 to S5 from a second review of the plan, made by reading.
Each held, and the Design plan and the Interface chapter carry its fix. Findings E1 to E3 come from a review of the
plan's ECO 1 section, which release 1.1 implements, against the requirements and the released design's reset logic.
Findings G1 to G3 come from a review of the plan's section on the 900 ps grade (release 2.0) against the budgets at
0.9 ns. Findings P1 to P3 come from a review of the plan's power recovery (release 2.1), Q1 to Q5 from a review of
the plan's ECO 2 section (release 2.2) against the register file's and the AXI4-Lite engine's cycles, A1 to A5
from a review of the plan's section on the area recovery of the 900 ps grade (release 3.0), and B1 to B8 from a review
of the plan's section on the 32-context derivative (release 3.1).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Under saturated ingress all four antennas fill their blocks within four beats of each other. Each SRAM holds one
       block, so the waiting antennas stop the stream and four blocks take 3,072 cycles (500 Msps).
     - serious
     - Block grids staggered by 96 samples per antenna, so blocks become ready one FFT slot apart. The block phase
       uses each block's absolute start sample.
     - Bench run test=workload prints FIGURE msps 750.0. Bench run test=product_rate sees s_axis_tready never low
       after start-up.
   * - R2
     - A register driving an SRAM input at FF, with the SRAM clock 28 ps late and the typical-only 50 ps hold, misses
       hold by 61 ps, about 5,000 delay cells over 680 inputs.
     - serious
     - SRAM clock pins taken about 80 ps (SS) ahead of their launching registers.
     - Flow run of the first clock tree, reporting FF hold slack on every SRAM input before repair and the hold
       buffers that repair adds. In run s5 the SRAM clocks lead by 68.6 to 75.2 ps at SS, no SRAM input misses hold
       before repair, and repair to its 5 ps margin adds 322 buffers on SRAM input paths (``make cell-table``).
       From release 3.2 the constraints derate the SRAM setup and hold checks by 10% (55 ps), and ``make
       sram-checks`` requires that derate and non-negative slack: the worst SRAM input hold slack at FF is +15.2 ps
       for kura_fcrx (run u2) and +14.1 ps for kura_fcrx_c32 (run u3).
   * - R3
     - A delay of -2048 shifts a 16-bin subband's output by one sample, and the real window's response reaches both
       sides of time zero, so wrapped samples land in the kept output.
     - serious
     - A fixed 64-sample bulk delay in the phase ramp centres the response in the dropped quarter, with 32 samples of
       room either way.
     - Bench run test=delays at -2048, 0 and +2048, and the model's check of kept samples against a linear
       convolution.
   * - R4
     - Error words for users 3, 7 and 3 in three cycles. The second word for user 3 reads the state before the
       first is written back, and the first error is lost.
     - serious
     - Each incoming user is compared with every word in the update pipeline and takes the matching stage's result.
     - Bench run test=loops with sequences A,A and A,B,A and A,B,C,A, each checked at user A's next extraction.
   * - R5
     - With 16 contexts of 32 bins, subband 0 of a block is fetched from the old active copy and the rest from the new
       one. Under held back-pressure, shadow writes made after the commit are copied too.
     - serious
     - The copy happens at the first context fetch of a block, a pending bit is readable, shadow writes are refused
       while it is set, and window writes take effect between blocks.
     - Bench run test=commit, with commits during sustained traffic and every block matching one configuration.
   * - R6
     - Reserving egress space per subband for gap-free extraction needs about 72 samples (2,300 flops), and a
       one-subband buffer drops throughput to 407 Msps.
     - serious
     - Back-pressure freezes the whole datapath through its clock-gate and SRAM enables, with a small skid buffer for
       the stall's latency.
     - Bench run test=backpressure, with egress ready held low and randomly toggled, nothing lost or repeated.
   * - R7
     - 32 contexts of 32 bins need 1,024 bin reads in a 512-cycle block (375 Msps).
     - minor
     - A commit of more than 512 bins is refused and flagged.
     - Bench run test=commit with a refused commit.
   * - R8
     - With the unsigned bin index, k0 = 480 and d = 32 start half a turn away from the signed result.
     - minor
     - The ramp uses the signed bin index and accumulates through the wrap at bin 511.
     - Bench run test=subbands, with a subband above bin 256 and one wrapping past bin 511 at non-zero delay.
   * - R9
     - Bins 2w and 2w+1 in one word, written 256 cycles apart to an SRAM with no write mask, overwrite each other.
     - minor
     - Bins k and k+256, which leave the FFT in consecutive cycles, share word k.
     - Every bench run, since every block is compared with the model.
   * - R10
     - A reset asserted just after an edge leaves a registered err_ready high, and the next edge accepts a word that
       the reset loses.
     - minor
     - Every ready output and m_axis_tvalid is gated with the asynchronously cleared synchronizer output. Release 1.1
       gates them with the synchronized reset instead, one edge before the logic behind them is reset (E1 to E3).
     - Bench run test=resets, asserting each reset at every phase of a transfer.
   * - R11
     - A 12-bit delay reaches only +2047, which is 31.984 samples.
     - minor
     - A 13-bit delay that saturates at -2048 and +2048.
     - Bench run test=delays, driving the loop into both limits.
   * - R12
     - About 6,700 flops need 4,400 to 5,800 cells of hold buffers, gates and tree against 2,500 planned, which would
       push NUM_CONTEXTS to 8.
     - minor
     - The cell table carries a line for clock and test, and the cost of a context is stated.
     - Flow run of the first synthesis and placement, counting cells by unit and setting the default of NUM_CONTEXTS.
       ``make cell-table`` on the layout of run s5: 2,221 hold buffers (795 of them on scan links, once the chains
       are ordered by clock-tree leaf), 656 clock-tree cells and 460 scan_en repeaters, 5,543 added cells in all.
   * - R13
     - Shift mode gave axil_clk 30 ps of setup uncertainty where the requirement is 60 ps in every mode.
     - minor
     - Each clock keeps its functional uncertainty in shift.
     - Sign-off run in shift mode.
   * - S1
     - A commit made while the stream is off, or while m_axis_tready is low, stays pending, and a following shadow
       write waits for an answer without bound. Software that must start the stream itself hangs.
     - serious
     - A shadow write while a commit is pending is answered SLVERR at once. A commit is applied at once when the
       extractor is idle, and COMMIT_PENDING is readable.
     - Bench run test=commit, with a commit and a shadow write before the stream starts and under held back-pressure.
   * - S2
     - An asynchronous reset assertion reaches synchronously reset flops of the AXI4-Lite engine at an arbitrary
       phase. Some flops clear and others do not, and the running core domain acts on a half-cleared request.
     - serious
     - Two more flops after the synchronizer, so assertion reaches the logic on a clock edge. The asynchronous output
       only gates port ready and valid outputs.
     - Bench run test=resets, with each reset alone in each cycle of a transfer between the clocks.
   * - S3
     - A core reset in mid-traffic after antenna 1's beat makes a counting framer store antenna 2 as antenna 0 until
       the next reset.
     - serious
     - After a core reset the framer discards beats up to and including the first s_axis_tlast. A misplaced tlast is
       flagged and counted.
     - Bench run test=resets, with a core reset after each antenna's beat and with misplaced tlast.
   * - S4
     - No 16-bin window has a response within 32 samples of its centre. At a delay of +32 samples a side lobe wraps to
       the far end of the block and reaches kept output.
     - serious
     - Settled by a limit of 40 dB on wrapped energy (see the Arithmetic chapter). The 32-bin shapes meet it over the
       whole delay range. No 16-bin shape can meet it above a delay of +300, so a 16-bin subband is given only to a
       user whose delay stays between -2048 and +300. This restriction stays open.
     - The model's check of wrapped energy against a linear convolution, over the delay range.
   * - S5
     - After a mid-traffic reset the first block of antenna 0 holds 128 samples from before the reset, which leave as
       valid data, and its start sample is open.
     - minor
     - Antenna a's first block starts at sample 96a - 128, negative samples read as zero, and the block phase uses
       the same start sample.
     - Bench run test=resets and the model, comparing the first block after each reset.
   * - E1
     - The three AXI4-Lite ready flops drive their ports through an inverter and a port buffer alone. With their clear
       tied high, an axil reset asserted between edges A0 and A1 lowers rst_n_sync just after A2, the flops sample it
       only at A3, and a write address taken at A3 is lost as aw_held resets at the same edge. The master waits for a
       B response that never comes.
     - serious
     - The flops' clear pins move to the axil_clk domain's rst_n_sync, a register output timed by recovery and
       removal, which lowers the readies just after A2. A core reset still acts through core_in_reset in their D
       inputs, and the reset table gives the fall at the first axil_clk edge after it and the SLVERR answer.
     - Release 1.1's bench runs test=resets, each reset asserted in each cycle of each AXI4-Lite handshake, and the
       recovery and removal slack of the three clear pins in the sign-off of release 1.1 (run s8).
   * - E2
     - delay_second's select gate settles about 0.43 ns after the edge at SS, and err_ready must reach its port by
       about 0.68 ns. The nearest rst_n_sync net to its gate deep in the buffer tree is five stages down, about 50 ps
       short, and s_axis_tready's nearest such tap leaves about 0 ps.
     - serious
     - Each port gate takes rst_n_sync at the select gate's own net, so no new cell is needed. The eight paths from
       delay_second to the ports are named in the ECO's record, and delay_second counts as a port register for skew.
     - The ECO stage's report and the sign-off of release 1.1 (run s8), with the slack of each path at SS and FF in
       func mode in the record.
   * - E3
     - Between C2 and C3, with tready_q high, rst_n_sync low and a valid aligned beat, the patched RTL's accept term
       is 0 while the netlist's AND3 on tready_q gives 1 and opens eight clock gates. The next states differ, so
       equivalence fails, although write_pending clears at C3.
     - minor
     - The framer's accept gate takes the gated port net too, one more pin move.
     - Sign-off's equivalence check of the ECO netlist against the resynthesized patched RTL (run s8).
   * - G1
     - Release 1.1's L is 31,886 - 5,580 = 26,306 um\ :sup:`2`, and one point of utilization is 263 um\ :sup:`2`.
       2,000 added scan flops of 0.3645 um\ :sup:`2` are 729 um\ :sup:`2`, 2.8 points, so the grade would start at
       about 57% in 1.1's outline, against the 54% that the floorplan check holds.
     - serious
     - The outline is derived again from the grade's synthesis at 54% with the same proportions, pin sides and macro
       rules, under a die budget of 34,000 um\ :sup:`2`, and flops are cut rather than the budget raised. The grade adds
       1,317 flops; a split of the IFFT's constant product, which met the clock unsplit, was dropped to bring the die
       from 34,048 to 33,804 um\ :sup:`2` (225.18 x 150.12 um at 54.16%).
     - The floorplan check at the grade's first placement (run g2), which now also holds the die to the budget, and
       die_area_um2 among the goals of the grade's sign-off (run g3).
   * - G2
     - With about 2,000 more flops, sizing NUM_CONTEXTS to the planned cell count would take it towards 8, and the
       locked workload's contexts 8 to 15 would lose their error words and fail the bit-exact comparison.
     - medium
     - NUM_CONTEXTS stays 16 and is not sized again. The plan's Sizing section corrects the planned count to the grade's
       measured count.
     - The locked testbench on the RTL and on both netlists in the grade's sign-off (bench and gatesim, run g3).
   * - G3
     - A carry-save stage of a 16 x 16 complex product holds a sum and a carry vector of about 33 bits each for I and
       for Q, 132 flops with no site in the 32-bit I/Q word slices. Left to the placer, about 1,000 timing-critical
       flops would stand outside the slices and outside the displacement report.
     - medium
     - A second slice type for the registers inside a split product, here the half products (eight vectors of 24 bits
       in a complex product, four of 22 in the window multiply): each vector a column with bit 0 lowest, the I part's
       below the Q part's, beside the word slice that it feeds. The displacement report counts word and split bits
       apart against the rule.
     - The slice displacement report on the grade's routed layout with both types counted (make views and make
       signoff, run g3), and the self-test case split-moved.
   * - P1
     - Every SRAM clock pin is 25 fF. The clock-gate wrapper's ICGx2 into it gives about 148 ps of slew and 84 ps of
       delay at SS, against the 60 ps clock-path limit, and the 84 ps uses up the SRAM clock lead, so at FF some 680
       SRAM inputs would miss hold by about 16 ps.
     - serious
     - Each SRAM pin's gate is an ICGx8DC (about 41 ps of slew and 36 ps of delay at SS), locked beside its macro's
       clock pin. The gate's delay is budgeted in the lead, the SRAM branch ends at the gates' clock pins, and the
       clock report adds the 12 gate outputs and pins to its slew check, with each pin's lead at SS and FF.
     - The clock report on the first clock tree (run w1: slew at most 44.1, 29.4 and 21.5 ps at SS, TT and FF, lead
       72.6 to 81.5 ps at SS), its self-test case weak-sram-gate, and hold at every SRAM input at FF in sign-off.
   * - P2
     - The period less the lead, the gate's delay, its setup and the 30 ps uncertainty leave about 650 ps for an enable
       path into an SRAM gate, not over 700. The longest such path runs from the egress's run register at the west
       edge to the long FFT's six gates in the foot, about 200 um with a large fan-out.
     - minor
     - The plan states the budget with the library's figures, and the stage reports give every SRAM gate's enable
       slack at SS, with the run paths into the long FFT's gates by name.
     - The clock-gating setup paths of the 12 SRAM gates at SS after the first clock tree (run w1: +170.0 ps worst)
       and in sign-off.
   * - P3
     - Release 2.0 starts at 54.16% of its L (14,665.6 um\ :sup:`2` of cells and macros in 27,080 um\ :sup:`2`), and at
       54.0% the L holds only 14,623 um\ :sup:`2`, so a rule of fitting at the starting utilization refuses even the
       12 gates.
     - minor
     - The outline stays release 2.0's, and the rule is a ceiling: synthesized cells and macros within 54.5% of the L,
       14,758.8 um\ :sup:`2`. The floorplan check holds it.
     - The floorplan check on the first placement (run w1: 14,686.8 um\ :sup:`2`) and its self-test case
       area-over-ceiling.
   * - Q1
     - A take at T = 1001 with blk_sync for the next block at 1002 is applied at 1002 in release 2.1. Held to its
       answer edge E = 1004, the write would miss the claimed block and wait about 512 cycles, so that block's egress
       data, WINDOW_PENDING and the answer to the next WINDOW write would all change in ordinary traffic.
     - serious
     - The buffer remembers a boundary seen from T + 1 to E and is applied at E with rst_n_sync high. The claimed
       block loads its first weights five edges after blk_sync and E is at most two edges after a boundary at T + 1,
       so the write still lands between blocks. The Window writes section says "the later of E and the block
       boundary".
     - The plan's cycle account, confirmed by ``make window-timing`` (least five edges from blk_sync to a weight
       load over the bench and directed runs), and ``make rtl-compare``: ports and SRAM accesses equal to
       release 2.1 in every cycle of the twelve bench runs and of five directed runs with the boundary at T + 1 and
       T + 2, busy and idle.
   * - Q2
     - With a core reset between C0 and C1 and the extractor busy, an OKAY buffer (T = C-1) and an SLVERR one (T = C0)
       look alike at C1 and C2, and only the asynchronously cleared synchronizer stage shows the reset at C1. A take
       at C2 is answered at C3, T + 1, not at T + 3.
     - serious
     - A waiting buffer whose E has passed is applied at the first edge with rst_n_sync low (C3), the edge that
       clears WINDOW_PENDING, and one taken at C0 to C2 is dropped. The register file counts the edges since the take
       in two new flops, and only rst_n_sync, a register output in functional mode, reaches the new apply term. The
       Interface chapter tables the answer edge of each take.
     - The directed reset sweep in the patched testbench's three reset runs (run v1), the register unit test's engine
       sweep and its required-to-fail variants (``make unit-window``), and the new paths timed by name at SS and FF in
       both modes (``make eco2-paths`` of v2.2, run x1).
   * - Q3
     - If every sweep point writes the same weight, a point that wrongly wrote the table leaves the value that every
       later SLVERR point reads back. The locked runs put no reset near a WINDOW write, so sign-off's mutants of the
       new terms would meet no test.
     - minor
     - Each point writes a weight that differs from the entry's value before it. The sweep runs with the core reset,
       the AXI4-Lite reset and both, inside the ECO configuration's three reset runs.
     - The sweep failing on release 2.1's RTL at 32 points (run v1, ``make window-sweep-21``), four faulty variants
       that it rejects (``make window-sweep-variants``), and sign-off's mutants on the ECO configuration (run x2).
   * - Q4
     - No net of release 2.1 carries "E has passed", "answered OKAY" or "a boundary was seen", and the layout has no
       spare cells. A flop added after scan insertion would stand outside every chain.
     - minor
     - New cells from the start: three scan flops and seven gates placed in free sites by ECO placement, with every
       other cell locked, and the flops stitched into the nearest core_clk chain.
     - The ECO stage's own check of every kept cell and its targets (run x1), sign-off's frozen check and goals
       cells_added and nets_rerouted (run x2), and the scan shift simulation of the ECO's layout through every chain
       (``make eco2-checks`` of v2.2).
   * - Q5
     - With test_mode high the reset ports reach core_in_reset and the new enable through no flop, so an assertion
       near an edge can be seen by one and not the other.
     - minor
     - The rule is stated for functional mode only.
     - None. The Interface chapter's Window writes section says so.
   * - A1
     - The new locked files stop releases 2.1 and 2.2 from passing their own lock check. At 2.2's commit tb/ holds
       release 1.1's testbench, without the WINDOW reset sweep, and the compact limits are missing, so a rebuild
       beside today's locked files fails where the release itself passed.
     - serious
     - Each release is signed against the locked files of its time. An earlier release is rebuilt and signed in a
       fresh clone with no locked files beside it, where the lock check is not applicable, and its final DEF is
       compared with the release's bit for bit. The Releases chapter states the failure beside today's locked files.
     - The fresh-clone rebuild of release 2.2 with no locked files beside it (run a1): 2.1's and 2.2's final DEF
       equal the releases' bit for bit, and the lock check is not applicable.
   * - A2
     - The framer row is 102.9 um wide, not 94.9, so the top arm keeps only 31 um of rows west of it. The register
       file, contexts and timing loops, about 2,070 um\ :sup:`2` of cells with 3,590 flops, don't fit there.
     - serious
     - They are planned for the west end of the bottom arm and the rows under the framer row, next to the extractor,
       rotator and IFFT. The Macros section gives the true widths.
     - The density map of the first placement (run y1) and the floorplan check's figures for the register region
       (100% of u_regs and u_loops in it), and its check of the corner channel's five word registers by name
       (160 of 160 flops).
   * - A3
     - Switching the sources from ECO 2's patched copy to rtl/ and tb/ breaks CI at any commit where the sources, the
       unit test and the copy targets disagree.
     - serious
     - One landing copies the locked files, applies the three patches, runs the register unit test and its four
       variants with release 2.1's register file as the case that must fail, and retires the copy targets
       (``make unit-window``, ``make sources-check``).
     - CI on that landing.
   * - A4
     - The starting utilization of 54% can't hold within 30,400 um\ :sup:`2`: the grade's 14,665.6 um\ :sup:`2` of
       cells and macros at 54% need a core L of 27,159 um\ :sup:`2`, about 33,900 um\ :sup:`2` of die.
     - minor
     - The die area limit sets the outline. The outline step's target, the floorplan check's ceiling and utilization
       window and the README change in one commit.
     - The floorplan check at the first placement (run y1: 14,629.2 um\ :sup:`2` against a ceiling of
       15,002 um\ :sup:`2`) and its self-test.
   * - A5
     - The plan's power recovery section describes an SRAM clock branch below the register tree's root buffer,
       which the flow no longer builds.
     - minor
     - The plan describes the tree that the flow builds: fed from the clock port ahead of the register tree's root
       buffer, with its own root buffer, its own tree to the 12 gates and delay stages on the tree and at each gate.
     - The clock report's SRAM leads on release 3.0's layout: 75.1 to 81.6 ps at SS on all 12 pins (run z1).
   * - B1
     - At 32 contexts the testbench's registers run expects LOOP_DELAY + 4N and LOOP_FREQ + 4N to be unmapped, but
       0x380 and 0x400 answer OKAY, and the bench already has twelve runs, sign-off's maximum.
     - serious
     - At 32 the loop pages are fully mapped and the first unmapped context addresses are 0x180 and 0x280, as the
       Interface chapter states. The derivative's configuration points its workload run at the 32-context case
       instead of adding a run.
     - The derivative's bench on the RTL and on the synthesized and final netlists, twelve runs passing from four
       starts each (run m1), and ``make bench-runs`` for both products.
   * - B2
     - The sources check compares rtl/ and tb/ with release 2.1 plus ECO 2's patches, so the new top file and the
       changed testbench fail it, and the Makefile's wildcard puts the new top into kura_fcrx's synthesis.
     - serious
     - rtl/ equals release 3.0's with the one added top file, tb/ equals 3.0's with one patch that holds only the
       declared differences (tests/sources/tb_c32.patch), and kura_fcrx's RTL list leaves the new top out.
     - ``make sources-check`` and its self-test (9 of 9 planted differences caught) in CI, and kura_fcrx's final DEF
       equal to release 3.0's bit for bit at HEAD (``make signoff``, scripts/compare_def.sh).
   * - B3
     - With U users above 16 at least 2(U - 16) get 16-bin subbands, which meet the 40 dB limit on wrapped energy
       only for delays of -2048 to +300, so a 32-user carrier with one user at +10 samples breaks the limit.
     - serious
     - The Arithmetic chapter, the Integration notes' bring-up rule and the README's targets state the derivative's
       limit. The 32-context workload's delays span -2048 to +300, both ends included.
     - The window shapes' figures in the Arithmetic chapter (-40.00 dB at +300, -39.99 dB at +301), and the
       derivative's workload run at both ends of the range, bit-exact against the model (run m3).
   * - B4
     - Release 3.0's CI took 15 min 2 s, and the derivative's own steps add at least 8 minutes if they run after
       kura_fcrx's.
     - serious
     - The steps on the shared RTL run once, and each product's bench, function checks, flow through placement with
       the floorplan check, early run and equivalence run side by side at a fixed thread count.
     - CI from a fresh clone with an empty HOME on a quiet machine (run t1): both products in 12 min 28 s.
   * - B5
     - In release 3.0's placement the register region is already near the placer's density, and the sparse rows in it
       hold about 700 um\ :sup:`2` against the 1,000 that 32 contexts add, while 1,351 um\ :sup:`2` of rows at the
       top arm's west end stay empty outside it.
     - serious
     - The derivative's register region takes in the top arm's west end, and its settings name by query the state
       that stands there, the 32 contexts' shadow and active arrays, with the reason from the first placement's maps.
       The placer's density stays 0.65.
     - The derivative's floorplan check and density map at its first placement (run k1: 88.5% of the arrays in the
       top arm's west end, u_regs and u_loops 100% in the region, 61.7% of the free rows filled).
   * - B6
     - Twice 53,000 plus 16 contexts at 330 cells is 116,560, not the 116,000 first written.
     - minor
     - The ceiling is 116,500 with its arithmetic in the locked limits' comment.
     - Sign-off's size check (run m3: 62,925 synthesized cells) and the placed count (68,694 cells).
   * - B7
     - The new locked limits stop HEAD and release 3.0's tag passing the lock check.
     - minor
     - The first landing copies the locked limits in. Release 3.0, like 2.1 and 2.2, is rebuilt with no locked files
       beside it and judged by its final DEF.
     - The fresh-clone rebuild of v3.0 with no locked files beside it (run a2).
   * - B8
     - The plan named the rotator's and IFFT's buses as doubling; they receive one context's record. ctx_active (288
       to 576 bits) and the loops' delay bus (208 to 416 bits) double.
     - minor
     - The plan names these two buses, and the selection of one context stands beside the register file's arrays.
     - The derivative's congestion map at global route and its worst paths by cause (run k1, ``make worst-paths``).

