==================================
r1: first layout to GDS
==================================

The first full layout ran from the committed RTL and scripts of 73ae71f through clock tree, routing, finishing,
the timing ECO and the hand-off views in about 3 minutes on 8 threads (``make views``).

Clock tree. The nine SRAMs' clock pins were taken off the tree before it was built and hung back on it one
buffer level above their launching registers. At SS they lead those registers by 64 ps on average (54 to 67 ps
per pin), a little less than the planned 80 ps. Before hold repair 63 SRAM inputs missed the 50 ps hold at FF, and
repair added one buffer at an SRAM input to clear them; the plan review's finding R2 asked for this figure. Mean
insertion at SS is 260 ps on core_clk and 261 ps on axil_clk, whose root got four delay stages to match. scan_en
drives a tree of 644 repeaters in 11 levels.

Routing. Global routing had no overflow on any layer. Detailed routing left 140 markers in the router's own check
(70 end-of-line and 70 shorts on M4), all between the 35 ingress pins and the notch edge at x = 142.182 um, which
that check treats as an obstruction. Sign-off's routing check, which runs the router's checker afresh, found
none (run s1).

ECO. Timed in the sign-off modes, the finished layout had -151.7 ps of setup at SS on 9,379 ps of TNS, all on
paths from the reset ports through the synthesized test-mode bypass of the reset synchronizers. The ECO stage
(``flow/eco.tcl``) added 620 cells and rerouted 294 more nets::

    eco: before func_ss setup worst -151.73 ps
    eco: after func_ss setup worst 20.58 ps
    eco: after func_ff hold worst 9.88 ps
    eco: after total negative slack: setup 0.00 ps, hold 0.00 ps

The cause was fixed in the RTL afterwards (commit 9745cae): the bypass is built from kit cells, so that
test_mode = 0 holds the port's branch at a constant and no path from the reset port reaches the synchronous
resets in functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (no fill, tap or decap)
     - 62,529
   * - Cell area
     - 9,900 um2
   * - Utilization of the die rectangle (sign-off's figure)
     - 48.1%
   * - SLVT share
     - 14.1% (scripts/vt_share.tcl on the routed database before the ECO)
   * - Wire length
     - 449 mm
