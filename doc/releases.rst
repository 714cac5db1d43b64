========
Releases
========

kura-fcrx has eight signed-off releases. Release 1.0 is the block at 1.0 GHz, release 1.1 is 1.0 changed by a
metal-only ECO so that the port handshakes fall at clock edges when a reset is asserted, release 2.0 is release 1.1's
function implemented again from RTL at 0.9 ns (1.11 GHz), the 900 ps grade, release 2.1 is the 900 ps grade with its
power recovered, and release 2.2 is 2.1 changed by ECO 2 so that the window table holds exactly the WINDOW writes
answered OKAY when a core reset cuts one off, release 3.0 is 2.2's function implemented again from RTL in an outline
with 10% less die, release 3.1 adds a second product, the 32-context derivative kura_fcrx_c32, beside release
3.0's kura_fcrx, and release 3.2 lays out and signs both products again with the SRAM views' setup and hold checks
derated. Each release is one commit with its own tag, and you rebuild and sign it from that commit in a fresh
clone. HEAD holds release 3.2 and the records made after it. This chapter gives what each release
changed, its measured figures with the runs that produced them, what it closed and what it leaves open. Every run
named here has its row in the table of runs (Runs) and its record beside it.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 14 14 12

   * - Release
     - Commit
     - What changed
     - Whole sign-off
     - Release run
     - Fresh-clone rebuild
   * - 1.0
     - 79dd1d8
     - First release, core_clk at 1.0 ns, axil_clk at 2.0 ns
     - s5
     - s6
     - s7 (57 minutes)
   * - 1.1
     - e4f2c6c
     - ECO 1 on 1.0's routed database: the eight handshake outputs fall from registers at an edge of their own clock
     - s8
     - s9
     - s10 (1 hour 40 minutes)
   * - 2.0
     - 32aa066
     - The 900 ps grade: 1.1's function from RTL with core_clk at 0.9 ns and axil_clk at 1.8 ns
     - g4
     - g9
     - g8 (73 minutes)
   * - 2.1
     - ac855f7
     - Power recovery of the 900 ps grade: SRAM clock pins and idle registers gated, 87.8 mW
     - w6
     - w7
     - w8 (65 minutes)
   * - 2.2
     - 317b724
     - ECO 2 on 2.1's routed database: ten cells, so that a WINDOW write answered SLVERR never reaches the window
       table and one answered OKAY survives a core reset
     - x2
     - x3
     - x4 (2 hours 18 minutes)
   * - 3.0
     - 96622d4
     - The 900 ps grade in the compact outline: 2.2's function from RTL in 30,254.5 um\ :sup:`2` of die
     - z4
     - z5
     - z6 (about 1 hour 20 minutes)
   * - 3.1
     - cbdef61
     - kura_fcrx_c32, the 32-context derivative, beside 3.0's kura_fcrx, in the same outline and pins
     - m3 and m2
     - n1
     - n2 (2 hours 5 minutes with the readback)
   * - 3.2
     - 1c02d09
     - SRAM setup and hold checks derated by 10%; both products laid out again from RTL and signed
     - u2 and u3
     - u4
     - u6 (2 hours 28 minutes with the readback)


Rebuilding a release
====================

HEAD holds release 3.2 and its later records, not the earlier releases. To rebuild and sign a release, clone the
repository into a folder outside your checkout, check out the release's tag and run its own ``make signoff`` there::

    git clone PATH/TO/kura-fcrx /tmp/kura-fcrx-1.0
    cd /tmp/kura-fcrx-1.0 && git checkout v1.0 && make signoff

    git clone PATH/TO/kura-fcrx /tmp/kura-fcrx-1.1
    cd /tmp/kura-fcrx-1.1 && git checkout v1.1 && make signoff

    git clone PATH/TO/kura-fcrx /tmp/kura-fcrx-2.0
    cd /tmp/kura-fcrx-2.0 && git checkout v2.0 && make signoff && make views-readback

    git clone PATH/TO/kura-fcrx /tmp/kura-fcrx-2.1
    cd /tmp/kura-fcrx-2.1 && git checkout v2.1 && make signoff && make views-readback

    git clone PATH/TO/kura-fcrx /tmp/kura-fcrx-2.2
    cd /tmp/kura-fcrx-2.2 && git checkout v2.2 && make signoff && make views-readback

    git clone PATH/TO/kura-fcrx /tmp/kura-fcrx-3.0
    cd /tmp/kura-fcrx-3.0 && git checkout v3.0 && make signoff && make views-readback

    git clone PATH/TO/kura-fcrx /tmp/kura-fcrx-3.1
    cd /tmp/kura-fcrx-3.1 && git checkout v3.1 && make signoff && make views-readback

    git clone PATH/TO/kura-fcrx /tmp/kura-fcrx-3.2
    cd /tmp/kura-fcrx-3.2 && git checkout v3.2 && make signoff && make views-readback

Release 1.1's ``make signoff`` builds and signs release 1.0 on the way, applies the ECO and signs 1.1, and release
2.2's does the same for 2.1 and ECO 2. Each of these
rebuilds gave the same DEF as the release, bit for bit, and every figure of its table below. The times in the table
above were taken on 8 threads beside other runs, except w8's, which ran on 4.

Each release was signed against the specification's locked files of its time, and sign-off's lock check compares the
clone with the locked files in the folder beside it. Rebuild an earlier release in a fresh clone with no locked files
beside it, as releases 1.0, 2.1, 2.2 and 3.0 are rebuilt (runs a1 and a2). There the lock check is not applicable, and
the rebuild is judged by its final DEF, which must equal the release's bit for bit. Releases 3.1 and 3.2 were signed
against today's locked files. Beside them the lock check of every release before 3.1 fails: their trees lack the
derivative's locked limits (``signoff/kura_fcrx_c32.limits.toml``), and those before 3.0 also the compact limits and
release 2.2's testbench with the WINDOW reset sweep. Run a2 rebuilt v3.0 so, with ``make signoff`` in a fresh clone
and no locked files beside it: sign-off's lock check was not applicable, its verdict SIGNOFF PASS, and the final DEF
equal to 3.0's bit for bit (sha256 2cd5a823...).


Release 3.2
===========

Release 3.2 times the SRAM inputs with the 10% derate on the SRAM views' setup and hold checks that the plan's SRAM
margins count on. The constraints had derated the views' delays alone (``-cell_delay``), which scales no check arc, so
every release from 1.0 to 3.1 was timed with the typical views' 50 ps setup and hold at SS and FF. They now set
``-cell_check 1.10`` early and late on the three SRAM cells as well (55 ps), in both modes, in the flow's own timing
and in the hand-off views. Synthesis gives the same netlists, but the flow's timing-driven placement gives new layouts
for both products (run u1), and both are signed again (runs u2 and u3, SIGNOFF PASS, 28 checks each). Release 3.2 is
commit 1c02d09 (local tag v3.2). Its release runs u4 give SIGNOFF PASS for both products with 29 checks each, the
record compared (19 of 19) and nothing open, and run u6 rebuilt it in a fresh clone with the locked files beside it:
both final DEFs equal the signed ones bit for bit (kura_fcrx 369dba81..., kura_fcrx_c32 29ae98f0...), and ``make
signoff`` and ``make views-readback`` passed (24 of 24 comparisons for each product, as in run u5). Commits after
1c02d09 change only records and documents. CI from a fresh clone with an empty HOME, on a quiet machine, passed in 13
min 7 s (run u7).

What changed:

* constraints/interfaces.sdc derates the SRAM cells' setup and hold checks by 1.10 beside their delays.
* ``make sram-checks`` (scripts/sram_checks.tcl) reads the worst setup and hold path into an SRAM input at SS and FF,
  one corner a session, and requires each check time as timed to be 1.10 times the view's; it is one of the project's
  layout checks, and its self-test case removes the check derate from a copy of the constraints.
* The route stage routes the nets at the router's markers again from their guides, as the ECO stage has done since
  release 3.1: kura_fcrx's new route left three markers on one net into stage 1's SRAM pin column, and one round
  cleared them.
* ``make signoff`` compares both products' final DEFs with release 3.2's (runs/release_32_kura_fcrx_def.sha256 and
  runs/release_32_kura_fcrx_c32_def.sha256).
* The Interface chapter, the Arithmetic chapter and the plan state the block's behaviour where they had left it open
  or misstated it: unaligned addresses, writes with no strobes, when a request stops being open, the WINDOW page, the
  BLOCKS count, where a block waits, the block boundary's cycle, when the readies rise after a reset, the error
  word's timing under a stall, the plan's Resets section since release 1.1, and the products' clock periods. The RTL
  is unchanged.

Both products against release 3.1, from runs u2, u3, m2 and m3:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - kura_fcrx, 3.1 (m2)
     - kura_fcrx, 3.2 (u2)
     - kura_fcrx_c32, 3.1 (m3)
     - kura_fcrx_c32, 3.2 (u3)
   * - Worst SRAM input, setup at SS; hold at FF (check time)
     - +291.1; +16.5 ps (50 ps)
     - +266.2; +15.2 ps (55 ps)
     - +233.5; +16.0 ps (50 ps)
     - +248.0; +14.1 ps (55 ps)
   * - Setup slack at SS, func and shift; hold at FF
     - +41.9, +114.0; +7.9 ps
     - +51.4, +265.4; +9.0 ps
     - +36.0, +189.2; +8.1 ps
     - +38.1, +188.1; +8.1 ps
   * - Power on its workload; IR drop
     - 88.35 mW; 0.97%
     - 88.68 mW; 0.97%
     - 87.95 mW; 0.99%
     - 87.97 mW; 0.97%
   * - Placed cells; cell area
     - 62,024; 10,305 um\ :sup:`2`
     - 62,112; 10,336 um\ :sup:`2`
     - 68,694; 11,415 um\ :sup:`2`
     - 69,491; 11,493 um\ :sup:`2`
   * - Utilization of the core L, final layout
     - 63.1%
     - 63.2%
     - 67.7%
     - 68.0%
   * - Wire length; clock skew and port skew (sign-off's)
     - 432,193 um; 20.0 and 8.7 ps
     - 433,018 um; 26.0 and 13.0 ps
     - 497,445 um; 27.5 and 14.3 ps
     - 491,583 um; 32.7 and 11.6 ps
   * - Clock-path slew at SS; SRAM clock leads at SS
     - 48.5 ps; 74.5 to 86.8 ps
     - 47.8 ps; 73.0 to 81.4 ps
     - 54.5 ps; 71.8 to 82.9 ps
     - 47.8 ps; 72.5 to 84.9 ps
   * - SLVT share
     - 11.8%
     - 15.9%
     - 10.7%
     - 9.8%
   * - Clock-pin skew window (axil_clk less core_clk)
     - -24.2 to +21.8 ps
     - -26.9 to +20.7 ps
     - -18.0 to +21.8 ps
     - -19.3 to +26.9 ps

The 3.1 columns' SRAM input figures are from ``make sram-checks`` on release 3.1's layouts with the constraints before
the change, and the 3.2 columns' on sign-off's parasitics of runs u2 and u3. Timed with the new constraints, release
3.1's layouts lose exactly the derate's 5 ps at every SRAM input (+11.5 and +11.0 ps of hold), so they would have
passed as they stood; they are not kept, because a build from the sources gives run u1's layouts.

Open in 3.2, and known weaknesses:

* Power and IR drop rest on the kit's abstract SRAM views, so both are estimates, as in every release since 1.0. The
  10% derate on the views' delays and checks is the only allowance for their being typical only.
* Sign-off's DRC samples windows of the die, and its LVS has no devices, because the kit has no LVS deck. The
  router's own check of the whole layout found no marker in either product.
* Sign-off's RTL check rests part of its compare points on random cycles; the equivalence checker proves each layout
  netlist equal to its RTL, taking a clear that ends at a clock edge as settled and holding scan_en, not test_mode.
* The mutant survivors of release 3.1 (three of the derivative's, one of kura_fcrx's) are caught only by unit tests
  with committed variants, since the RTL and testbench are unchanged.
* Above 16 users, the derivative holds the requirements' delay range of +/-32 samples only for users on 32-bin
  subbands, as in 3.1.
* The SRAM clock leads come within 3.0 ps (kura_fcrx) and 2.5 ps (the derivative) of the window's floor at SS.
* kura_fcrx's axil_clk registers are now clocked 16.0 ps after its core_clk mean at SS, and its clock-pin skew window
  moved to -26.9 to +20.7 ps, the derivative's to -19.3 to +26.9 ps; a chip that may carry either product must keep
  to -19.3 to +20.7 ps (Integration notes).
* Carried over from 3.1: split slices as blocks of 24-row columns; the corner register at the FFT's input; the
  locked cases' comments; faults at A1 or A2 of a reset that the testbench can't see; the sweep's measured
  1,048-cycle boundary offset; the sources check holds the derivative's top text and testbench patch exactly.


Release 3.1
===========

Release 3.1 adds a second product, kura_fcrx_c32, beside release 3.0's kura_fcrx. The derivative is 3.0's design
with NUM_CONTEXTS = 32 (plan, "The 32-context derivative (release 3.1)"), signed against its own configuration
``signoff/kura_fcrx_c32.toml`` with the locked limits ``signoff/kura_fcrx_c32.limits.toml``: release 3.0's limits
with a ceiling of 116,500 cells and the goal bench_active_contexts of at least 32. kura_fcrx stays release 3.0, and
``make signoff`` at HEAD builds and signs both products, requires kura_fcrx's final DEF to equal 3.0's
(sha256 2cd5a823...) and the derivative's abstract to equal kura_fcrx's in size, outline and every pin. Release 3.1
is commit cbdef61 (local tag v3.1). Its release runs n1 give SIGNOFF PASS for both products with 29 checks each, the
record compared (19 of 19) and nothing open, and run n2 rebuilt it in a fresh clone with the locked files beside it:
both final DEFs equal the signed ones bit for bit (kura_fcrx 2cd5a823..., kura_fcrx_c32 6b8c011f...), and ``make
signoff`` and ``make views-readback`` passed. Commits after cbdef61 change only records and documents. CI from a fresh clone with an empty HOME, on a quiet machine, passed in 12 min 28 s for
both products (run t1, against 15 min 2 s for release 3.0 alone).

What changed:

* rtl/kura_fcrx_c32.sv instantiates kura_fcrx as u_core with NUM_CONTEXTS = 32; kura_fcrx's RTL list leaves it out.
  The layout scripts find kura_fcrx's units below u_core (flow/product.tcl), and the derivative's settings add to
  kura_fcrx's from flow/settings/c32.
* The testbench takes the design and the context count from the bench defines BENCH_DUT and BENCH_CONTEXTS, checks
  the first unmapped addresses, the refused commit and the error words at either count, and prints ``FIGURE
  active_contexts N``. The derivative's workload run uses the 32-context case tests/cases/workload32 (32 contexts of
  16 bins, delays from -2048 to +300, both ends used), so the bench keeps its twelve runs.
* ``make sources-check`` is based on release 3.0: rtl/ equals 3.0's with the derivative's top, and tb/ equals 3.0's
  with tests/sources/tb_c32.patch, which may touch the testbench alone. Its self-test catches 9 planted differences.
* The unit tests of the register file and the timing loops run at 32 contexts as well as 16, and three faults planted
  in copies of rtl/ must fail them at 32. The long FFT's and IFFT's unit tests catch two of the derivative's mutant
  survivors with committed variants.
* The derivative's register region takes in the top arm west of the framer row, where its 32 contexts' shadow and
  active arrays stand (run k1). Its SRAM clock leads are kept 5 ps inside their tolerance on the wire estimate (run
  k2), and the timing ECO routes again the nets at a marker that the router leaves.
* CI runs the shared RTL's checks once and each product's own steps side by side.

kura_fcrx_c32 against kura_fcrx, from runs m3 and m2:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - kura_fcrx (m2)
     - kura_fcrx_c32 (m3)
   * - Synthesized cells; placed cells; cell area
     - 57,000; 62,024; 10,305 um\ :sup:`2`
     - 62,925; 68,694; 11,415 um\ :sup:`2`
   * - Utilization of the core L, final layout (floorplan check)
     - 63.1%
     - 67.7%
   * - Setup slack at SS, func and shift; hold at FF
     - +41.9, +114.0; +7.9 ps
     - +36.0, +189.2; +8.1 ps
   * - Power on its workload; IR drop
     - 88.35 mW; 0.97%
     - 87.95 mW; 0.99%
   * - Wire length; clock skew and port skew (sign-off's)
     - 432,193 um; 20.0 and 8.7 ps
     - 497,445 um; 27.5 and 14.3 ps
   * - Clock-path slew at SS; SRAM clock leads at SS
     - 48.5 ps; 74.5 to 86.8 ps
     - 54.5 ps; 71.8 to 82.9 ps
   * - SLVT share
     - 11.8%
     - 10.7%
   * - Throughput; active contexts
     - 750.0 and 833.3 Msps; 16
     - 750.0 and 833.3 Msps; 32
   * - Mutants caught, all and control; survivors
     - 96.7%, 100%; 1
     - 90.0%, 100%; 3

Open in 3.1, and known weaknesses:

* Power and IR drop rest on the kit's abstract SRAM views, so both are estimates, as in every release since 1.0.
* Sign-off's DRC ran the deck on 66 of the die's 330 windows, and its LVS has no devices, because the kit has no LVS
  deck. The router's own check of the whole layout found no marker in either product.
* Sign-off's RTL check rests 1,120 compare points of kura_fcrx and 1,121 of the derivative on 20,000 random
  cycles; the equivalence checker proves each layout netlist equal to its RTL, taking a clear that ends at a clock
  edge as settled and holding scan_en, not test_mode.
* The derivative's mutant draw left three survivors (the long FFT's input tag loading on every cycle, the bin
  buffer's first SRAM clock gate enabled, the IFFT's input_valid without reset) and kura_fcrx's one (stage 3's read
  gate test enable). The top-level testbench can't see them with the inputs that the neighbouring units give, and its
  differences from 3.0 are fixed, so unit tests with committed variants catch them.
* Above 16 users, the derivative holds the requirements' delay range of +/-32 samples only for users on 32-bin
  subbands; at least 2(U - 16) users get 16-bin subbands, which meet the 40 dB limit on wrapped energy only from
  -2048 to +300. The Integration notes give the bring-up rule.
* The derivative's SRAM clock leads lie at 71.8 to 82.9 ps at SS, 1.8 ps above the window's floor at stage 1's read
  clock: routing takes them up to 7.5 ps below the wire estimate.
* The testbench patch and the derivative's top text are held exactly by the sources check, so a reformatted top or
  any later change of the testbench needs the patch or the check's expected text rebuilt.
* Carried over from 3.0: split slices as blocks of 24-row columns; the corner register at the FFT's input; the
  locked cases' comments; faults at A1 or A2 of a reset that the testbench can't see; the sweep's measured 1,048-cycle
  boundary offset.


Release 3.0
===========

Release 3.0 implements release 2.2's function again from RTL in a smaller outline. Its configuration,
``signoff/kura_fcrx_900ps_compact.toml``, is that of the 900 ps grade with the locked compact limits, which hold the
die's bounding box to 30,400 um\ :sup:`2` in place of 34,000. ``make signoff`` at HEAD builds and signs 3.0 alone.
The layout of run y8 is signed off by run z4 (SIGNOFF PASS, 28 checks passed); the README gives its figures against
the targets. Release 3.0 is commit 96622d4 (local tag v3.0): the release run z5 gives SIGNOFF PASS with 29 checks
passed, the record compared (18 of 18) and nothing open, and run z6 rebuilt it in a fresh clone with the locked
files beside it, to the same final DEF bit for bit (sha256 2cd5a823bbcea48b...), with ``make signoff`` (sign-off,
every project check and self-test, the equivalence proof and both negative controls) and ``make views-readback``
passing. CI from a fresh clone with an empty HOME passed in 15 min 2 s. The earlier layout of run y6 was signed off too (run z1, and the release run z2 on a5543a5); release
3.0 moved to y8's layout, which repairs setup after placement.

What changed for the layout (plan, "Area recovery of the 900 ps grade (release 3.0)"; runs y1 to y8):

* The outline comes from the die limit: 213.030 x 142.020 um, 30,254.5 um\ :sup:`2`, so synthesis's cells and macros
  start at 60.46% of the core L. The floorplan check's area ceiling (62%) and utilization window (59.5% to 68.5%)
  follow, and it checks the register units' region and the foot's corner channel by name.
* An SRAM whose M4 pin column holds an M5 track moves west by at most 0.047 um. With a track through stage 1's pin
  column, beside the 11.46 um corner channel, the router left 258 markers (run y1); with the rule, none (run y4).
* The SRAM clock tree is built of SLVT buffers, because the shorter register tree (256.6 ps of insertion at SS) left
  the LVT tree's leads at 68.6 to 77.4 ps; the clock report of y8's layout gives 74.5 to 86.8 ps at SS.
* The placer's density, padding, layer adjustments and strap pitches stay release 2.2's, each with its reason in
  flow/settings; IR drop is 0.97%, against 1.15% in 2.2.
* Setup is repaired after placement, so that the placed design meets the period at SS with ideal clocks before the
  tree (+15.3 ps, run y8), and the scan reordering keeps an even number of inverters on the path to each scan
  output.

3.0 against 2.2, from runs z4 and x2: die 30,254.5 against 33,804 um\ :sup:`2`; power 88.35 mW against 87.85;
setup at SS +41.9 ps against +39.0 (func); hold at FF +7.9 ps against +6.9; placed cells 62,024 against 63,523;
cell area 10,305 against 10,423 um\ :sup:`2`; wire 432,193 um; SLVT share 11.8% against 10.6%; clock-path slew
48.5 ps against 48.3 at SS; SRAM clock leads 74.5 to 86.8 ps against 74.9 to 86.2 at SS.

Open in 3.0, and known weaknesses:

* Power and IR drop rest on the kit's abstract SRAM views, which have no layout and carry each SRAM at Liberty's
  power plus the specification's 4 mW, so both are estimates, as in every release since 1.0.
* 62,024 placed cells against the plan's 53,000, within the ceiling of 106,000.
* Sign-off's DRC ran the deck on 66 of the die's 330 windows (a sampled check), and its LVS traces metal and vias to
  the cells' pins without extracting devices, because the kit has no LVS deck. The router's own check of the whole
  layout found no marker.
* Sign-off's RTL check rests 1,120 of its 43,394 compare points on 20,000 random cycles, not on a proof; the
  equivalence checker proves the whole layout netlist equal to the RTL.
* The equivalence proof takes a clear or preset that ends at a clock edge as settled (race: hold), and holds scan_en
  at 0 but not test_mode; both negative controls' counterexamples set test_mode to 1. Its controls refute faults
  within a few clock edges of the reset; a fault deep behind a WINDOW write (run q1's window_age control) ended
  without a verdict, which counts as a failure.
* The mutant draw (30 and 20) left one survivor, the test enable of stage 3's read gate stuck at 1, which the SRAM
  unit test catches.
* The west end of the top arm (about 1,351 um\ :sup:`2` of rows) holds next to no cells: nothing is tied there.
  A smaller outline would need logic moved there, or the framer row narrowed.
* The floorplan check's comment on the area ceiling says "about 330 um2" above 3.0's first synthesis; the margin is
  372.8 um\ :sup:`2`. The comment lies in a layout setting, so it is corrected with the next layout.
* Carried over: split slices as blocks of 24-row columns; the corner register at the FFT's input; the locked
  testbench's comments naming the first bin read; the 16-bin delay range of -2048 to +300; faults at A1 or A2 of a
  reset that the testbench can't see; the sweep's measured 1,048-cycle boundary offset (see Release 2.2).

ECO 2's RTL and testbench changes are now the sources in rtl/ and tb/, and its unit-test change is in
``tests/unit/ctl/registers_tb.sv``. ``make sources-check`` takes rtl/ and tb/ of release 2.1 (v2.1) from git, applies
``eco/eco2_rtl.patch`` and ``eco/eco2_tb.patch`` and requires rtl/ to equal the result file for file, and tb/ in every
file but its README. Its self-test plants five differences that must each fail it. The three patches stay in eco/ as
the record of the ECO. ECO 2's stage on 2.1's routed database (``eco/eco2.tcl``, its settings and path script), the
make targets that copied and patched the sources into build/eco2/src, and the configurations
``signoff/kura_fcrx_900ps.toml`` and ``signoff/kura_fcrx_900ps_eco2.toml`` are gone from HEAD. Releases 2.1 and 2.2
rebuild from their tags as above.

The tests that ran on 2.2's patched copy run on the sources under plain names:

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Target
     - What it checks
     - Result at HEAD
   * - ``make unit-window`` (in ``make unit``)
     - The register test passes on rtl/ and fails on four variants of the window buffer and on 2.1's register file
     - 6 passed, 5 of 5 variants failing
   * - ``make bench-runs``
     - The twelve testbench runs
     - 12 of 12 passed
   * - ``make window-sweep``
     - The WINDOW reset sweep in the three reset runs, with the extractor's state at every point
     - 208 points, 0 wrong
   * - ``make window-sweep-21``
     - The sweep on 2.1's RTL (v2.1) under the current testbench, which must reject it
     - rejected, 32 points wrong (16 in the core and 16 in the both run)
   * - ``make window-sweep-variants``
     - The sweep on four faults planted in the window buffer, each of which it must reject
     - 4 of 4 rejected
   * - ``make rtl-compare``
     - Ports and SRAM accesses against 2.1 in every cycle, over 2.1's twelve testbench runs and five directed WINDOW
       write runs
     - 17 of 17 equal, 191,307 and 42,250 cycles
   * - ``make rtl-compare-selftest``
     - Five planted differences, the forgotten boundary among them
     - 5 of 5 found
   * - ``make window-timing``
     - Boundaries, weight loads and WINDOW writes from the window probe
     - 17 passed
   * - ``make function``
     - Sign-off's lock, design, bench, coverage and mutant checks on the compact configuration
     - 5 of 5 checks passed, lines and branches 100%, mutants 96.7% (29 of 30) and 100% of the control ones

The comparison with 2.1 runs 2.1's own testbench on both sides, because the current testbench's WINDOW sweep rejects
2.1 and the entry reads of its core and both reset runs then differ.


Release 2.2
===========

Release 2.2 is commit 317b724 (tag v2.2): release 2.1's routed database with ECO 2 applied by ``eco/eco2.tcl`` (run
x1), from the RTL, testbench and unit-test patches in eco/, which its make applied to a copy in build/eco2/src. It is
signed by ``signoff/kura_fcrx_900ps_eco2.toml``, which includes the 900 ps grade's locked limits and a frozen table
that starts at 2.1's final DEF. Its figures against 2.1's are those of the sign-off run x2 below. The Interface chapter's "Window writes" and "Resets at the ports" give the behaviour, the
plan's section "ECO 2" the change and its cycle account, and the Design review's findings Q1 to Q5 the tests and runs
that cover it. Runs v1 (the sweep failing on 2.1), x1 (the ECO stage), x2, x3 (the release run) and x4 (the
fresh-clone rebuild, with the specification's locked files beside the clone) have records in runs/. The eco2- make
targets named for release 2.2 are those of v2.2.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Item
     - Target
     - 2.1 (run w6)
     - 2.2 (run x2)
   * - Sign-off verdict, func and shift modes
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed (frozen added)
   * - Cells added, nets routed again (the ECO's own targets)
     - at most 10 and 28
     -
     - 10 and 18, no cell of 2.1 moved, resized or removed
   * - Ports, pins, pin order, outline, placement against 2.1
     - unchanged
     -
     - 0 changes (sign-off's frozen check)
   * - A WINDOW write answered SLVERR under a core reset
     - never in the table
     - in the table at 32 of 128 sweep points (run v1)
     - never; the sweep passes in all three reset runs
   * - Ports and SRAM accesses against release 2.1
     - equal in every cycle
     -
     - equal over the twelve bench runs (191,307 cycles) and five directed runs (42,250 cycles)
   * - Power on the workload
     - at most 95 mW
     - 87.84 mW
     - 87.85 mW
   * - Setup slack at SS, core_clk at 0.9 ns
     - 0 or more
     - +39.0 ps (func), +263.8 ps (shift)
     - +39.0 ps (func), +263.9 ps (shift)
   * - Hold slack, worst corner
     - 0 or more
     - +6.9 ps at FF
     - +6.9 ps at FF
   * - New paths, by name at SS and FF in both modes
     - 0 or more
     -
     - 597 checks a corner, worst setup +106.2 ps, worst hold +16.6 ps (``make eco2-paths``)
   * - Throughput
     - bench_msps at least 750, grade_msps at least 833
     - 750.0 and 833.3
     - 750.0 and 833.3
   * - Die area (bounding box of the L)
     - at most 34,000 um\ :sup:`2`
     - 33,804 um\ :sup:`2`
     - 33,804 um\ :sup:`2`, the same outline
   * - Placed cells, cell area
     - within 106,000
     - 63,513, 10,421 um\ :sup:`2`
     - 63,523, 10,423 um\ :sup:`2`
   * - Static IR drop, SLVT share, clock-path slew
     - at most 3%, 28%, 60 ps
     - 1.15%, 10.6%, 48.3 ps at SS
     - 1.15%, 10.6%, 48.3 ps at SS
   * - SRAM clock lead at SS (each of 12 pins)
     - 80 +/- 10 ps
     - 74.9 to 86.2 ps
     - 74.9 to 86.2 ps
   * - Lines and branches covered, mutants caught (all and control)
     - at least 90%, 85% and 70%
     - 100% and 100%, 96.7% and 100%
     - 100% and 100%, 96.7% and 100%
   * - DRC and LVS
     - clean
     - clean, DRC on 74 of 368 windows
     - clean, DRC on 74 of 368 windows
   * - Equivalence of the layout netlist with the patched RTL
     - proved
     -
     - equivalent (``make eco2-equivalence``)
   * - Clock report, Vt share, scan flush, four-state reset, port paths, slices, floorplan
     - pass
     - all pass (run w6)
     - all pass, the scan flush through all 16 chains with the new flops in chain 6 (``make eco2-checks``)
   * - Hand-off views read back
     - within 5 ps, or 15 ps for setup on the views' parasitics
     - 16 of 16, largest 12.54 ps on the views' parasitics
     - 16 of 16, largest 0.88 ps (``make eco2-views-readback``)

Closed in 2.2:

* The WINDOW write defect. The directed reset sweep asserts the core reset, the AXI4-Lite reset or both in each
  core_clk cycle from before a WINDOW write's first beat to after its response, with the extractor idle, busy and at a
  block boundary at T + 1 and T + 2, and compares each response with the entry read back. It fails on 2.1's RTL at 32
  points (run v1) and passes on 2.2 inside the three reset runs of the ECO configuration's bench.
* The register unit test covers the new terms and fails on each of four RTL variants (apply at T + 1, boundary not
  remembered, OKAY buffer dropped at C3, SLVERR buffer applied at C3) and on 2.1's register file (``make eco2-unit``).
  Every unit test, the model's checks and the twelve bench runs pass on the patched copy (``make eco2-unit-all``,
  ``make model-test``, ``make eco2-bench-runs``).
* The plan's cycle account, confirmed in the simulator: a claimed block loads its first weights five edges after
  blk_sync, so a write applied at E still lands between blocks (``make eco2-window-timing``).
* The ECO stage (``make eco2``, run x1) adds ten cells by ECO placement and fails if any other cell changes. It routes
  only the changed nets and reports them. Sign-off's frozen check and goals hold it.
* The views' readback: the 12.54 ps of 2.1 came from the layout tool's extraction of the views' SPEF, which reads
  10.9% more wire capacitance than sign-off's. The view writer now extracts as sign-off does (run v2).
* Release: the release run x3 on 317b724 gives SIGNOFF PASS with 30 checks, the record compared (18 of 18) and
  nothing open. v2.2's ``make signoff`` builds and signs 2.1, then applies ECO 2 and signs 2.2 with the project's
  checks. In a fresh clone with the specification's locked files beside it (run x4) it rebuilt both DEF files bit for
  bit, both lock checks passed, and every project check and both readbacks passed.
* CI (``.ci/run``, fresh clone, empty HOME) runs release 2.2's function checks on the ECO configuration, the sweep on
  2.1's RTL, the register unit test with its variants and the comparison with 2.1, and passed in 17 min 55 s.

Open in 2.2:

* Sign-off's mutant draw (30 and 20 mutants) fell on none of the new terms. Its one survivor is 2.1's (the test
  enable of stage 3's read gate stuck at 1), which the SRAM unit test catches. The new terms are held by the sweep's
  and the unit test's faulty variants instead.
* The sweep finds its block boundaries from a measured 1,048 cycles between a block's last beat and the boundary,
  which the specification does not give, and it sweeps no boundary where one block is claimed while the previous is
  still being extracted. It judges the table after the reset, not the cycle of the apply. The directed runs of
  ``make eco2-rtl-compare`` and the probe of ``make eco2-window-timing`` cover those.
* With the views' parasitics now sign-off's own, the readback's second comparison repeats the first and no longer
  tests an independent extraction. The flow's own stage reports still time on the layout tool's extraction. The views
  delivered with 2.1 keep the old parasitics.
* The equivalence proof takes a clear that ends at a clock edge as settled, as in 2.1. On bad inputs (2.1's netlist
  against 2.2's RTL, and the ECO netlist with one input of the wait gate moved) it ended without a verdict after
  1,800 s, which counts as a failure, and named no difference (run x1).
* The floorplan check lets 2.2's core chains differ by 3 flops (935 to 938), where it holds 2.1's to 1, because the
  three new flops join the nearest chain.
* Sign-off's DRC draws 74 of 368 windows, and none of its draws seen so far holds two of the ten new cells
  (window_seen and the wait gate). The router's own check of the whole layout found no marker (run x1).
* Carried over from 2.1: the SRAM saving rests on the kit's abstract SRAM views, and power and IR drop are estimates;
  the register tree's trunk was not made smaller; 63,523 placed cells against the plan's 53,000; split slices as
  blocks of 24-row columns; the corner register at the FFT's input; the locked testbench's comments naming the first
  bin read; DRC on a sample of windows and LVS without devices; 1,118 compare points of sign-off's RTL check on random
  simulation; the 16-bin delay range of -2048 to +300; and faults at A1 or A2 of a reset invisible to the testbench.


Release 2.1
===========

Release 2.1 recovers power on the 900 ps grade. Power on the workload falls from 111.0 mW (run g4) to 87.8 mW, under
the goal of 95 mW, while release 2.0's function, cycle timing at every port, pins, outline and every other limit stay
as they are. Each SRAM clock pin is gated to its port's accesses, and the timing loops' idle update stages are gated.
Release 2.1 is commit ac855f7 (local tag v2.1), signed off by the release run w7 with every goal met and nothing
open, and rebuilt to the same DEF in a fresh clone by run w8, where every project check and the views' readback passed.
The figures below are those of its sign-off run w6, which w7 and w8 repeat.

.. list-table::
   :header-rows: 1
   :widths: 30 24 23 23

   * - Item
     - Target
     - 2.0 (run g4)
     - 2.1 (run w6)
   * - Sign-off verdict, func and shift modes
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 28 checks passed
   * - Power on the workload
     - at most 95 mW
     - 111.0 mW, 36.0 of it in the 12 SRAM clock pins (run w0)
     - 87.8 mW, 14.0 of it in the SRAM clock pins
   * - Setup slack at SS, core_clk at 0.9 ns
     - 0 or more
     - +65.8 ps (func), +282.2 ps (shift)
     - +39.0 ps (func), +263.8 ps (shift)
   * - Hold slack, worst corner
     - 0 or more
     - +9.5 ps at FF
     - +6.9 ps at FF
   * - Throughput
     - bench_msps at least 750, grade_msps at least 833
     - 750.0 and 833.3
     - 750.0 and 833.3
   * - Die area (bounding box of the L)
     - at most 34,000 um\ :sup:`2`
     - 33,804 um\ :sup:`2` (225.18 x 150.12 um)
     - 33,804 um\ :sup:`2`, the same outline
   * - Synthesized cells and macros
     - at most 14,758.8 um\ :sup:`2` (54.5% of the L)
     - 14,665.6 um\ :sup:`2`
     - 14,661.4 um\ :sup:`2`
   * - Placed cells
     - within 106,000
     - 62,125
     - 63,513 (57,454 synthesized)
   * - Static IR drop
     - at most 3%
     - 1.56%
     - 1.15% (8.0 mV)
   * - SLVT share, clock-path slew
     - at most 28%, within 60 ps
     - 13.8%, 49.0 ps at SS
     - 10.6%, 48.3 ps at SS
   * - SRAM clock lead at SS (each of 12 pins)
     - 80 +/- 10 ps
     - 82.5 to 84.1 ps
     - 74.9 to 86.2 ps
   * - Lines and branches covered, mutants caught (all and control)
     - at least 90%, 85% and 70%
     - 100% and 100%, 96.7% and 100%
     - 100% and 100%, 96.7% and 100%
   * - DRC and LVS
     - clean
     - clean, DRC on 74 of 368 windows
     - clean, DRC on 74 of 368 windows
   * - Slice displacement, scan flush, four-state reset, port paths
     - as in release 2.0
     - all pass
     - all pass (run w6)
   * - Ports and SRAM accesses against release 2.0
     - equal in every cycle of the 12 bench runs
     -
     - equal, 191,307 cycles and 366,306 SRAM writes (``make rtl-compare``)
   * - Hand-off views read back
     - within 5 ps, or 15 ps for setup on the views' parasitics
     - 16 of 16 checks (run g8)
     - 16 of 16 checks, largest 1.11 ps on sign-off's parasitics, 12.54 ps on the views' (after run w6)

Closed in 2.1
-------------

* Sign-off: the release run w7 on ac855f7 gives SIGNOFF PASS with 29 checks passed and the record compared (18 of
  18). ``make signoff`` and ``make views-readback`` in a fresh clone (run w8) rebuild the same DEF and pass, and CI
  passed in 17 min 17 s.
* Power: 87.84 mW against the goal of 95 mW (run w6). ``make power-table`` splits sign-off's figure by unit, class
  and SRAM, and runs w0 and w6 give the tables before and after.
* Each SRAM wrapper gates each macro clock pin with an ICGx8DC enabled by exactly that port's enable, with scan_en as
  its test enable. The SRAM models hold their read data with the clock stopped, and each wrapper's unit test fails with
  its gate left open, tied closed or without its test enable (tests/unit/sram).
* The timing loops' update stages, idle in the workload, are gated to their valid words.
* The ports and every SRAM access equal release 2.0's in every cycle of the twelve bench runs, and the comparison
  fails on four planted differences (``make rtl-compare``, ``make rtl-compare-selftest``, both in CI).
* The SRAM tree is fed ahead of the register tree's root buffer with a delay stage per gate, and the clock report
  fails a pin whose lead leaves 80 +/- 10 ps or whose slew passes 60 ps, each shown once by its self-test.
* The floorplan check holds synthesized cells and macros to 54.5% of the L, shown failing once by its self-test.
* ``make signoff`` runs the port-path check.
* The registers unit testbench checks the one response of a request cut off by a core reset (Interface, "Resets at
  the ports"), and the testbench notes call the delay sample by its place, four cycles after the first bin read.

Open in 2.1, and known weaknesses
---------------------------------

* The views' readback on their own SPEF reads shift-mode setup at SS 12.54 ps below sign-off, within the 15 ps
  tolerance but more than release 2.0's 7.45 ps.
* The SRAM saving rests on the kit's abstract SRAM views, which charge every clock edge whether or not the SRAM is
  selected. On compiled memories the saving would be smaller. Power and IR drop are estimates, with each SRAM at its
  Liberty power plus 4 mW.
* The register tree's trunk was not made smaller: sizing it down raised skew past its bound for at most 0.06 mW.
* Sign-off's mutant draw leaves one survivor, the test enable of stage 3's read gate stuck at 1, which the locked
  testbench cannot see and the SRAM unit test catches. tests/unit/README.rst gives each survivor of the draws seen
  during 2.1 with its test or proof.
* A WINDOW write that a core reset cuts off is answered SLVERR, but the core may already have taken it, and the
  window table has no reset, so the weight can still be written. The interface chapter says so, and no test covers
  the case.
* The plan's 53,000 placed cells is not met (63,513). The plan's Sizing section corrects the size to the grade's count.
* The split slices stand as blocks of 24-row columns beside their word slice, not as one column of the product's bits.
* The corner register stands at the FFT's input, not between stage 2 and the first twiddle multiplier.
* The locked testbench's own comments call the delay sample the first bin read.
* Sign-off's DRC runs on a sample of windows and LVS traces metal and vias only. Sign-off's RTL check rests 1,118 of
  43,385 compare points on random simulation.
* A 16-bin subband is good only for user delays from -2048 to +300.
* A fault that changes only what the block takes at A1 or A2 of a reset is invisible to the testbench, and the
  equivalence proof takes clears as settled at the edge.


Release 2.0
===========

Release 2.0 is commit 32aa066, the 900 ps grade. Its layout is that of runs g3 and g4, built by the flow of commit
bea3de4 from the RTL of commit ddc052f. Its function is release 1.1's. core_clk closes at 0.9 ns at SS and axil_clk
at 1.8 ns, with the clock uncertainties, port budgets in picoseconds, modes, memories, pins, Vt mix, layers, IR drop,
slice rule, scan and clock gating as the specification gives them. It is signed by ``signoff/kura_fcrx_900ps.toml``.

The release run g9 (``signoff run signoff/kura_fcrx_900ps.toml --release``) passed on that layout with nothing open and
the recorded figures compared. ``make signoff`` with ``make views-readback`` in a fresh clone of 32aa066 (run g8)
rebuilt the same layout, bit for bit in its DEF, and passed with every figure below. Commit a7bd232 was the first
release candidate (runs g5 and g6). 32aa066 differs from it in the views' constraints alone, whose reference register
is chosen on extracted wires, and in records and documents.

What changed
------------

Release 1.1's RTL misses 0.9 ns by 133.0 ps once placed, on 507 endpoints (run g1). Release 2.0 changes it as
follows:

* Each real product of the complex multipliers and of the window multiply is formed from registered half products,
  one more cycle each. Every signal that travels with the data is delayed alike, and no rounding point moves.
* A register takes the samples where the layout turns the notch's corner, between the framer's arm and the FFT's
  foot, and the slices after the bin buffer run west, so the datapath turns the corner once.
* Each SRAM read still reaches its butterfly in one cycle, on the SRAM clock lead (+90.8 ps at SS).
* The extractor samples the user's delay as the subband's record leaves the window stage, four cycles after the first
  bin read. That keeps the error port's timing as in 1.1.
* The outline is derived again at 54% within the budget of 34,000 um\ :sup:`2`, and the slice script places the
  registers inside each split product as a second slice type.

Placed at SS with ideal clocks, the grade's RTL misses by 26.1 ps, 2.9% of the period, against 133.0 ps before (run
g2), and the clock tree's repair closes it. The Design plan, section "Speed grade of 900 ps", gives the derivations,
and the Design review's findings G1 to G3 give the runs that cover them. The locked testbench and test cases are
release 1.1's, unchanged.

Targets and results
-------------------

Run g4 is the whole sign-off of release 2.0's layout with its figures recorded, built by commit a7bd232 and every later
commit. Run g9 is the release run of 32aa066 on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 30 20 34 16

   * - Item
     - Target
     - Measured
     - Run
   * - Sign-off verdict, func and shift modes
     - SIGNOFF PASS
     - SIGNOFF PASS: 28 checks passed, 6 not applicable. The release run passed with nothing open.
     - g4, g9
   * - core_clk period
     - 0.9 ns (1.11 GHz) at SS
     - 0.9 ns, setup slack +65.8 ps at SS in func mode, +282.2 ps in shift mode
     - g4
   * - Hold slack, worst corner
     - 0 or more
     - +9.5 ps at FF
     - g4
   * - Throughput
     - bench_msps at least 750, grade_msps = bench_msps / 0.9 at least 833
     - bench_msps 750.0, grade_msps 833.3. The testbench counts samples per 1,000 core cycles, so the grade carries
       833 Msps at 0.9 ns.
     - g4
   * - Die area (bounding box of the L)
     - at most 34,000 um\ :sup:`2`
     - 33,804 um\ :sup:`2`, 225.18 x 150.12 um, notch from (146.34, 75.06) um
     - g4, make check-floorplan
   * - Utilization of the L, cells and macros
     - 54% at sizing
     - 54.16% at sizing, 54.9% after the first placement
     - g2, g3
   * - Placed cells
     - within 106,000
     - 62,125: 57,495 synthesized and 4,630 more in the routed layout (5,081 added, 451 taken out by repair)
     - g4, make cell-table
   * - Static IR drop, SRAMs at their Liberty power plus 4 mW each
     - at most 3%
     - 1.56% (10.9 mV) on VDD
     - g4
   * - SLVT share of the cells
     - at most 28%
     - 13.8% of 62,125 cells
     - make vt-share on g3
   * - Clock insertion, skew and slew
     - balanced trees, clock-path slew within 60 ps
     - core_clk 253.6 ps mean at SS, 28.8 ps of skew, port registers within 12.0 ps of the mean. axil_clk 259.5 ps,
       4.4 ps. Slew at most 49.0 ps at SS.
     - g4, make clock-report
   * - Power on the workload
     - reported
     - 111.0 mW: SRAMs 73.2, clock tree 7.3, registers 18.0, other logic 12.4
     - g4
   * - Lines and branches covered
     - at least 90%
     - 100% of 1,960 lines and 100% of 1,265 branches, with the exclusions and their reasons in the sign-off
       configuration
     - g4
   * - Mutants caught, all and control
     - at least 85% and 70%
     - 96.7% (29 of 30) and 100% (20 of 20), one survivor (an SRAM clock inverted, mutant 15)
     - g4
   * - DRC and LVS
     - clean
     - 0 violations in 74 of 368 windows. LVS opens, shorts and ports clean. The router's own check 0 markers.
     - g4, g3
   * - Slice displacement on the routed layout, word and split slices apart
     - 95% within 1 um, none beyond 3 um
     - word slices 3,968 bits and split slices 1,240 bits, each 100% within 1 um
     - make views (g3)
   * - Scan shift flush, four-state reset
     - every chain, no unknown control output
     - 16 chains, 14,128 flops, no mismatch. 12 control outputs, no unknown value after reset.
     - make backend-checks on g3
   * - Paths from an input port to an output port through no register
     - none
     - none in the netlist or the views
     - make port-paths on g3
   * - Hand-off views read back
     - sign-off's slack within 5 ps on its parasitics, within 15 ps (setup) and 5 ps (hold) on the views'
     - all 16 checks within their tolerances, the largest difference 1.35 ps on sign-off's parasitics and 7.45 ps
       (setup at SS, func mode) on the views'
     - make views-readback on g7's parasitics, and in run g8

The plan's size of 53,000 placed cells is corrected to the 62,125 of run g4 in the plan's Sizing section, because
NUM_CONTEXTS stays at 16 for the sustained workload.

Closed in 2.0
-------------

* The whole sign-off passes on the grade's routed layout in both modes at every corner, with the goals bench_msps,
  grade_msps and die_area_um2 in force (run g4, figures recorded). The release run of the release commit passes on it
  with nothing open (run g9).
* The RTL is frozen at commit ddc052f. Every change follows a class of the first count at 0.9 ns (run g1): split
  complex and window products, a register where the datapath turns the notch's corner, and the user's delay sampled
  after the window stage.
* Function: the locked testbench and test cases, release 1.1's, pass on the RTL and on both netlists, with coverage
  and mutants in sign-off. The model's self-checks and every unit test pass. Among them tb_error_timing holds an error
  word accepted in cycle t to the extraction that starts in t+8, and fails on a path one cycle longer.
* The project's own checks on the layout pass: clock slew, skew and insertion, the SLVT share, the scan shift flush of
  all 16 chains (14,128 flops), the four-state reset run, the slice report of word and split slices apart, the
  floorplan and scan check with the die budget, and the path check from inputs to outputs. Each was seen to fail on a
  bad copy of its input (``make check-selftest``, ``make backend-selftest``).
* The hand-off views are read back in fresh sessions (``make views-readback``). The timer repeats sign-off's slack
  within the tolerances that the clock uncertainty gives, 5 ps on sign-off's parasitics and 15 ps (setup) or 5 ps
  (hold) on the views' own. The first views missed by 5.13 ps on one check, because their constraints named a
  reference register chosen on unextracted wires. Commit 32aa066 chooses it on extracted ones (record of run g4).
* The stitched placement is proved equal to the RTL (``make equivalence``). The design has one level, so flat timing
  across a hierarchy has nothing to judge, and sign-off's levels check says the same.
* ``make signoff`` and ``make views-readback`` in a fresh clone of 32aa066 (run g8) rebuilt the same layout, passed the
  whole sign-off with run g4's figures, and passed every project check above, both self-tests and the readback. The
  same held for the release candidate a7bd232 before the views' fix (runs g5 and g6).
* CI (``.ci/run`` with an empty HOME in a fresh clone of commit 2295867) passed in 19 minutes 6 seconds beside two
  sign-off runs, within the 20-minute aim. It runs the model, the unit tests, the twelve testbench runs, sign-off's
  function checks, the flow through global placement at 0.9 ns with its constraint checks, the equivalence proof, the
  early sign-off run, the floorplan check and the self-test of the placed checks.

Open in 2.0, and known weaknesses
---------------------------------

* The plan's 53,000 placed cells is not met. The grade places 62,125 cells, 57,495 of them from synthesis, and the
  plan's Sizing section corrects the grade's planned size to that count.
* The split slices stand as blocks of 24-row columns, one column per half-product vector, beside the word slice that
  they feed, rather than as one column of all the product's bits in a row each. Such a column would be 52 um tall.
  The displacement report counts them as their own type.
* The corner register stands at the FFT's input, where the layout turns the corner, and not between stage 2 and the
  first twiddle multiplier, where release 1.0's corner path ran. With the FFT's delay lines in the foot, stages 1 to 3
  sit on one side of the corner.
* The extractor samples the user's delay four cycles after a subband's first bin read, where 1.1 sampled it at the
  read, so that the sample keeps its 82 cycles before the first egress beat that the locked testbench places error
  words by. An error word now steers every extraction that starts in its own cycle or later (t+4 in 1.1, and t+8 is
  the requirement). The locked testbench's own comments still call the sample point the first bin read. The notes of
  the top-level testbench (Top-level testbench, section Timing conventions) now call it the delay sample.
* One mutant survives (mutant 15): an SRAM clock inverted gives the same cycle results without delays, as in release
  1.0.
* Sign-off's DRC runs on a sample (74 of 368 windows), and LVS traces metal and vias only. Sign-off's RTL check rests
  1,176 of 43,373 compare points on random simulation, most of them in the window's split registers.
* The 16-bin delay range (-2048 to +300), release 1.1's two weaknesses at reset (a fault that changes only what the
  block takes at A1 or A2 is invisible to the testbench, and the equivalence proof takes clears as settled at the
  edge), and power and IR drop as estimates carry over from release 1.1.

In release 2.0 the registers unit testbench accepted either OKAY or SLVERR for a request that a core reset cuts off
while it waits on the core domain, so a wrong response there would have passed it. The testbench now expects the one
response that the Interface chapter gives under "Resets at the ports", and the item is closed after 2.0.


Releases 1.0 and 1.1
====================

Release 1.0 is commit 79dd1d8: the layout of run s5, from the RTL of commit 215a2b6 and the constraints, flow and
settings of commit ca33750, with the documents and records up to it. The release run s6 (``signoff run
signoff/kura_fcrx.toml --release``) passed whole on that layout with nothing open and the recorded figures compared,
and ``make signoff`` in a fresh clone of 79dd1d8 (run s7) rebuilt the same layout and gave every figure below. Release
1.0 stays as it is. HEAD no longer holds its configuration, because the locked testbench is now release 1.1's and its
lock check would fail on 1.0's.

Release 1.1 is commit e4f2c6c: release 1.0's routed database with ECO 1 applied (``eco/eco1.tcl``), from the RTL,
testbench and constraint patches in eco/, which make applies to a copy of the sources in build/eco1/src. The whole
sign-off run s8 (``signoff run signoff/kura_fcrx_eco1.toml --record``) passed, and the release run s9 (``--release``)
passed on the same layout with nothing open and the recorded figures compared. ``make signoff`` in a fresh clone of
e4f2c6c (run s10) built and signed release 1.0, applied the ECO and signed release 1.1, with the project's checks on
both, rebuilt both layouts bit for bit in their DEF files, and gave every figure below for both releases. CI passed on
e4f2c6c with 1.1's testbench among its steps. At HEAD, eco/ and release 1.1's configuration are gone, because their
changes are the sources themselves.

What ECO 1 changed
------------------

In 1.0 eight outputs (s_axis_tready, m_axis_tvalid, err_ready, s_axil_bvalid, s_axil_rvalid and the three AXI4-Lite
readies) were gated by the reset synchronizers' asynchronously cleared output, although the logic behind them is reset
two edges later. That left a path from each reset port to those outputs through no register, which 1.0's Liberty
models do not carry, and a fall at an arbitrary phase of the other side's clock. In 1.1 each of them falls just after
the second edge of its own clock after the assertion, gated by the synchronized reset that resets the logic behind it
at the next edge, and every internal accept or take term uses exactly what the port shows. The three AXI4-Lite ready
flops are cleared by the axil_clk domain's synchronized reset. In test mode the reset ports act directly, as in 1.0.
The Interface chapter's "Resets at the ports" and the plan's section "ECO 1" give the behavior and the change, and the
Design review's findings E1 to E3 the tests and runs that cover it.

Targets and results
-------------------

Run s5 is the whole sign-off of release 1.0's layout (built by commit ca33750 and every later commit), s8 that of
release 1.1's (built by commit 558a308 and every later commit). Where a row gives one figure for both, the two runs
agree on it. The record of run s5 compares 1.0 with s2, the layout before closure, and the record of ECO 1 compares
1.1 with 1.0. The make targets named here for release 1.1 (eco1-paths, eco1-checks) are those of commit e4f2c6c.

.. list-table::
   :header-rows: 1
   :widths: 30 20 34 16

   * - Item
     - Target
     - Measured
     - Run (release)
   * - Sign-off verdict, func and shift modes
     - SIGNOFF PASS
     - SIGNOFF PASS: 28 checks passed, 6 not applicable (1.0). 29 passed, the frozen check among them, 5 not
       applicable (1.1).
     - s5 (1.0), s8 (1.1)
   * - core_clk period
     - 1.0 ns
     - 1.0 ns, setup slack +38.3 ps at SS (func) in both. In shift +195.8 ps (1.0) and +158.0 ps (1.1), where the
       test-mode reset path now runs through the framer's accept gate.
     - s5 (1.0), s8 (1.1)
   * - Hold slack, worst corner
     - 0 or more
     - +7.1 ps at FF
     - s5 (1.0), s8 (1.1)
   * - Throughput (bench_msps)
     - 750.0
     - 750.0
     - s5 (1.0), s8 (1.1)
   * - Placed cells
     - 53,000 planned, at most 106,000
     - 57,926: 52,383 synthesized and 5,543 added by the layout (10.6%), over the plan. 1.1 places the same cells.
     - s5 and make cell-table (1.0), s8 (1.1)
   * - ECO 1: cells added and nets routed again
     - no cell added, at most 16 nets
     - 0 cells added, removed, resized or moved. 8 nets routed again, the 7 whose pins moved and one neighbour.
     - s8 (1.1)
   * - ECO 1: paths from delay_second to the eight ports, and the ready flops' clear pins
     - met at SS and FF
     - worst setup +155.7 ps (m_axis_tvalid, SS), worst hold +71.3 ps (err_ready, FF). Recovery +1,762.9 ps (SS),
       removal +48.0 ps (FF).
     - s8 (1.1), make eco1-paths
   * - Paths from an input port to an output port through no register, func mode
     - none
     - none in the netlist or the views (1.1). 11 in 1.0's netlist, from the two reset ports, none of them in 1.0's
       Liberty models.
     - make port-paths on s8 (1.1) and s5 (1.0)
   * - Die area (bounding box of the L)
     - at most 31,890 um\ :sup:`2`
     - 31,886 um\ :sup:`2`, 218.7 x 145.8 um, notch from (142.182, 72.9) um
     - s5 (1.0), s8 (1.1)
   * - Utilization of the L, cells and macros
     - 54% at sizing
     - 54.1% at sizing, 55.1% after the first placement, cell area 9,524 um\ :sup:`2` at the end
     - p1, s5 (1.0), s8 (1.1)
   * - Static IR drop, SRAMs at their Liberty power plus 4 mW each
     - at most 3%
     - 1.32% (9.3 mV)
     - s5 (1.0), s8 (1.1)
   * - SLVT share of the cells
     - at most 28%
     - 15.8%
     - s5 (1.0), s8 and make eco1-checks (1.1)
   * - Clock insertion and skew, core_clk at SS
     - balanced trees
     - 259.8 ps mean, 27.2 ps skew. axil_clk 266.8 ps mean (266.9 ps in 1.1), 3.1 ps skew.
     - s5 (1.0), s8 and make eco1-checks (1.1)
   * - Power on the workload
     - reported
     - 99.8 mW: SRAMs 69.6, clock tree 5.9, registers 13.5, other logic 10.8
     - s5 (1.0), s8 (1.1)
   * - Lines and branches covered
     - at least 90%
     - 100% and 100%, with the exclusions and their reasons in the sign-off configurations
     - s5 (1.0), s8 (1.1)
   * - Mutants caught, all and control
     - at least 85% and 70%
     - 96.7% and 100%, one survivor, in each release's own draw
     - s5 (1.0), s8 (1.1)
   * - DRC and LVS
     - clean
     - 0 violations in 66 of 330 windows. LVS opens, shorts and ports clean. The router's own check 0 markers.
     - s5 and l4 (1.0), s8 and the ECO stage (1.1)
   * - Slice displacement on the routed layout
     - 95% within 1 um, none beyond 3 um
     - 100% within 1 um (3,936 bits in 123 slices)
     - s5 (1.0), make eco1-checks (1.1)
   * - Routing layers
     - M1 to M7, supplies to M9
     - M2 to M7 used, supply pins on M9
     - s5 (1.0), s8 (1.1)

Closed in 1.0 and 1.1
---------------------

* The whole sign-off run passes on the routed layout in both modes, with the outline goal in force, for release 1.0
  (run s5) and for release 1.1 (run s8, with the frozen check against 1.0's routed database and the ECO's goals).
  runs/signoff.csv holds the recorded figures of both.
* ECO 1 (release 1.1): the eight handshake outputs fall from registers at an edge of their own clock, and the
  AXI4-Lite ready flops are cleared by their domain's synchronized reset. The change is eight pin moves on 1.0's
  routed database, with no cell added or moved and eight nets routed again. The ECO netlist is equal to the
  resynthesized patched RTL in sign-off's check and in the equivalence proof (``make eco1-equivalence``), and the
  patched testbench's reset runs pass on 1.1's RTL and fail on 1.0's. No path runs from an input to an output through
  no register in 1.1's netlist or views. The record of ECO 1 gives the figures.
* Closure: the router's own check of the routed layout reports 0 markers, and the flow now stops on any. The cells
  that the layout adds were tabled by class and stage and cut at their causes, from 10,876 to 5,543 (scan chains
  ordered by clock-tree leaf, scan_en bounded by the shift period, the SRAM clock lead kept above its tolerance, and
  hold margins that the estimate's measured error allows). The worst paths and the two known risks are on record. The
  records of runs l1 to l4 and s5 give the figures.
* The project's own checks on that layout pass: clock skew and insertion per clock and at the port registers, the
  SLVT share, the scan shift flush of all 16 chains (12,811 flops), the four-state simulation in which none of the 12
  control outputs is unknown after reset, the slice displacement report, and the floorplan and scan check. Each of
  these checks was also seen to fail on a bad copy of its input (``make check-selftest`` and
  ``make backend-selftest``).
* The hand-off views (``make views``) are read back in fresh sessions (``make views-readback``): the LEF and both
  Liberty models in the layout tool with the block placed in an empty die, and the netlist, parasitics and
  constraints in the timer, which repeats sign-off's slack. The record of run s5 and the Integration notes give the
  figures.
* The RTL of 1.0 is frozen at commit 215a2b6, its last change.
* The design has one level, so flat timing across a hierarchy has nothing to judge, and sign-off's ``levels`` check
  says the same.
* For 1.1 also: the frozen check (ports, base layers, pins, pin order and outline unchanged from 1.0's routed
  database), the ECO's goals, the eight new paths and the ready flops' recovery and removal at SS and FF, the
  port-path check on the netlist and the views, the project's own checks of the layout, and the views' readback.

Open in 1.0 and 1.1, and known weaknesses
-----------------------------------------

Release 1.1 carries every item of 1.0 below but the asynchronous fall at reset, and adds the two items marked 1.1.

* No 16-bin window meets the 40 dB limit on wrapped energy above a user delay of +300 (of +2048). You must give a
  16-bin subband only to a user whose delay stays between -2048 and +300, and the Integration notes' bring-up sequence
  gives the rule. The 32-bin shapes meet the limit over the whole range. See the Arithmetic chapter.
* The plan's 53,000 placed cells is not met. That figure counted placed cells, synthesized and added together, so it
  compares with the 57,926 of run s5: 52,383 from synthesis and 5,543 added by the layout. 16 contexts are needed to
  fill a block with the sustained workload, and a context costs about 330 cells. At 8 contexts the same ratio would
  still give about 55,200. The plan's Sizing section corrects the planned size to about 58,000.
* One mutant survives (mutant 13): an SRAM clocked on the falling edge gives the same cycle results in simulation
  without delays, and the testbench may not reach inside the design to see it. The record of run s2 explains it.
* The commit refusal above 512 bins cannot occur at NUM_CONTEXTS = 16. The control unit test covers it at 20 and 32
  contexts, and coverage leaves those lines out with that reason.
* Sign-off's DRC runs on a sample of the die's windows (66 of 330 per run). Earlier draws (s2, and d1 with seeds 1 to
  4, on the layout before closure) and s5 found no violation. Sign-off does not report how far the draws overlap, so
  the whole die has not been shown clean. The kit has no LVS deck, so LVS traces metal and vias to the pins and
  extracts no device.
* Sign-off's RTL-to-netlist check rests 809 of 39,422 compare points on random simulation, not on a proof.
* Sign-off's routing check and the router's own check disagree at the notch. With the M4 blockages set back along the
  whole edge the router reported 0 markers while sign-off found five spacing violations near the notch's corner (run
  s4). The final geometry satisfies both, but the router's check alone is not taken as proof there.
* The layout tool's timer reads the longest setup paths up to 16 ps more pessimistically than sign-off's on the same
  parasitics (+22.2 against +38.3 ps on the worst func path), so the worst-path list orders them a little differently
  from sign-off.
* The kit's clock-gate Liberty stops OpenSTA from passing a clock through a gate once scan_en is held at 1, so an
  integrator timing shift mode with the kit's views leaves every gated register untimed. The readback uses copies
  without that arc condition, and the Integration notes say how.
* Release 1.0 only: the port readies fall asynchronously when a reset is asserted. Asserted within a flop's setup
  window of an axil_clk or core_clk edge, the fall reaches the master outside the block at an arbitrary phase, so the
  master may count a handshake that the block did not take. 1.0's netlist has 11 paths from the reset ports to those
  outputs through no register, and its Liberty models carry none of them, so ``make port-paths`` fails on 1.0's
  netlist and views. The Integration notes give the delays. The record of run s5 calls every port registered, which
  holds for its models and not for its netlist. Release 1.1 closes this item.
* Release 1.1: a fault that moves the framer's accept term back to tready_q, or any other that changes only what the
  block takes at A1 or A2 of a reset, is invisible at the ports, because the reset clears that traffic at A3. The
  testbench cannot catch it, and only the equivalence checks against the patched RTL do.
* Release 1.1: the equivalence proof takes a clear that ends at a clock edge as settled before the edge, because the
  ready flops are now cleared by a register of their own clock. Without that setting it reports a difference at
  s_axil_arready in such a frame. The removal checks of the three clear pins (+48.0 ps at FF) are what make it hold.
* The views readback holds setup on the views' own parasitics to 15 ps, half of core_clk's setup uncertainty, and
  hold to 5 ps. The largest differences are 10.5 ps (release 1.0, shift mode at SS) and 9.2 ps (release 1.1, func mode
  at SS). Before the readback applied sign-off's input driver to that session, it read 14.6 ps on 1.0's views and 23.0
  ps on 1.1's, most of it the driver's delay on a path from core_rst_n, and the record of ECO 1 shows the path. The
  rule that gives 5 and 15 ps was written after those figures had been seen, though it rests on the specification's
  uncertainty and not on them.
* CI aims at 20 minutes. With release 1.1's testbench it took 31.5 minutes beside two sign-off runs. Release 1.0's CI
  had taken about 17 alone, and 1.1's testbench adds about 5 (run s9's record).
* Power and IR drop count each SRAM at its Liberty power plus 4 mW, with an activity from simulation without cell
  delays, so they are estimates.
