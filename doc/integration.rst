=================
Integration notes
=================

kura-fcrx is delivered as one flat hard macro, an L-shaped block of about 205 x 137 um whose north-east notch is left
for the carrier's final decimator. The radio-unit SoC carries 16 copies, one per carrier. This page lists what the
block needs at its boundary and how software brings it up. Ports and registers are specified in the Interface
chapter, and the figures here come from the Design plan.


Clocks
======

core_clk (1.0 GHz) and axil_clk (500 MHz) must come from one source, with every rising edge of axil_clk on a rising
edge of core_clk. The crossings between them inside the block are closed as ordinary synchronous paths with the two
edges aligned at the pins, so any skew that your clock tree leaves between the two pins falls directly on those paths.
Budget it against the crossing paths' slack in the hand-off timing report.

Both clocks must run during a reset. In shift mode both run at 100 MHz.


Resets
======

core_rst_n and axil_rst_n are active low. You can assert them at any time, asynchronously, and release them at any
time, because each is synchronized inside the block. Hold core_rst_n for at least 16 core_clk cycles and axil_rst_n
for at least 8 axil_clk cycles, which is 16 ns for either. Either reset may be used alone. A core reset alone clears
the datapath, contexts, loops and registers, and an axil reset alone clears only the AXI4-Lite engine. With
test_mode high the synchronizers are bypassed and the reset ports act directly.


Outline, notch and pins
=======================

The LEF's size is the bounding box. The notch, 35% of the width by 50% of the height at the north-east corner, holds
no cells, wires or obstructions of the block and is meant for the final decimator, which abuts the notch's inner
vertical edge where the ingress pins are. Check that your placer treats the notch as free, since a bounding-box
abstract would block it. The block has no pins on the notch's horizontal edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - Notch's inner vertical edge
     - s_axis\_
     - M4
   * - West
     - m_axis\_
     - M4
   * - South
     - err\_, s_axil\_, clocks, resets, scan_en, test_mode, scan_in, scan_out
     - M5

The port budgets that the block was closed with are in the Design plan, section Clocks. Your paths to and from the
pins must fit the rest of each cycle.

The block routes signals on M1 to M7 and its power mesh on M8 and M9, so no chip signal can cross it.


Supply
======

The supply pins are the block's M9 straps (VDD and VSS). Connect your grid to them along their length. The block
holds static IR drop within 3% per rail from those pins inward, with 4 mW counted for each of its nine SRAMs. The drop
of your grid to the pins adds to it, so the chip's limit must be shared out between the two levels.


SRAM views
==========

The nine SRAMs are the ASAP7 kit's abstract memories, whose Liberty views are typical only. What follows from that:

* The block's SS and FF Liberty carry the same SRAM timing at both corners, with a 10% derate on the SRAM views.
* The SRAMs' 50 ps input hold applies at FF as well, which is why their clock pins are taken early.
* The views carry no power, so the SRAMs' power is the 4 mW planning figure each.
* Every figure that rests on these views is an estimate. When real memory views replace them, the SRAM clock offset
  and the SRAM paths must be timed again.


Hand-off views
==============

The Makefile builds these views from the routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The merged layout
   * - LEF
     - Outline, pins and obstructions
   * - Liberty, SS and FF
     - Timing at the pins, each corner written by a separate run from an SDC without driving cells
   * - Netlist
     - The routed Verilog netlist with scan chains
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - The func and shift constraints

Scan has 16 chains. Chain 0 holds the axil_clk flops and chains 1 to 15 hold the core_clk flops. For shift, set
scan_en and test_mode high and run both clocks at 100 MHz.


Software bring-up
=================

After both resets, configure the block in this order:

1. Read ID (0x46435258) and CONFIG, which gives NUM_CONTEXTS.
2. Write LOOP_GAIN if you want other shifts than kp_shift = 4 and ki_shift = 8.
3. Write all 32 weights of every window shape that a context will use. The window table has no reset. Before each
   WINDOW write, wait until STATUS.WINDOW_PENDING is 0, because a write made while it is set is refused with SLVERR.
4. Write CONTEXT_SHADOW[c] for each context (enable, size32, shape, user, first_bin). Give every enabled context a
   user below NUM_CONTEXTS, and check that BIN_TOTAL is 512 or less.
5. Write LOOP_DELAY[u] for any user that should start from a known delay.
6. Write 1 to CONTROL.COMMIT and poll STATUS until COMMIT_PENDING is 0. If COMMIT_REFUSED is set, clear it by writing
   1, reduce the contexts and commit again.
7. Start the ingress stream and the channel estimator. The block starts counting antennas after the first
   s_axis_tlast.

To reconfigure during traffic, wait until COMMIT_PENDING is 0, write the shadow contexts and commit. Shadow writes
made while a commit is pending are refused with SLVERR, so you never need to wait for the stream to free the port. To
change a shape that is in use, write an unused shape and commit contexts that point to it. A LOOP_DELAY write restarts
that user's loop, setting its frequency term to zero.

While running, you can watch STATUS.TLAST_ERROR and TLAST_ERRORS for a misaligned ingress, ERR_DROPPED for error
words with a user at or above NUM_CONTEXTS, BLOCKS for progress and STATUS.STALLED for egress back-pressure.
