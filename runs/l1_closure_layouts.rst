====================================================
Runs l1 to l4 and s4: closure layouts after sign-off
====================================================

The layout of run s2 passed the whole sign-off. These runs took the router's own check to 0 markers, cut the cells
that the layout adds to the synthesized netlist at their causes, and locked the outline. The RTL is unchanged
(commit 215a2b6's content). Each layout was built by ``make views`` on 8 threads; figures are the flow's own
(``build/flow/logs``) unless a sign-off run is named.

Router markers at the notch
===========================

The router's check of the routed database of s2 reported 140 markers on M4, at x = 142.182 um, one group for each of
the 35 ingress pins. Each pin is a 0.192 x 0.024 um M4 shape whose east end lies on the notch's inner edge. The
route stage now stops on any marker of that check; run on the clock-tree database of s2 with the old geometry, it
stopped::

    route: 140 router violations
    Error: route.tcl, 59 route: the router's check reports 140 markers (build/flow/route/drc.rpt)

l1 (a trial that was not committed): the floorplan's own M4 blockage over the notch was set back by one M4 pitch
(0.048 um). The route stage
stopped again, at 105 markers (35 shorts, 35 spacing, 35 end-of-line), still against an obstruction at x = 142.182.
A list of the database's obstructions showed a second set, on every layer from the wells to the pad layer, that the
floorplan tool makes for an L-shaped die; with every obstruction taken off, the same pins routed with 0 markers.

l2 (commit b561474): both M4 blockages set back by 0.072 um, the M4 spacing to a wide shape (on the s2 global-route
database, 0.048 left spacing markers, 0.072 and 0.096 left none): the router's check
reported 0 markers in the route, finish and ECO stages.

s4 (whole sign-off on l3, below): SIGNOFF FAIL in one check. Sign-off's routing check found five M4 spacing
violations against the notch, near its corner::

    FAIL  routing      5 of 6 items passed, 1012 s
            fail rules/Metal_Spacing/M4: 5 in .../routing/violations.txt: net3886 and obstruction: ...
            at 142.188 72.870 um, ... u_fft._01699_ at 142.151 73.548 um, ... u_fft._01722_ at 142.149 73.644 um

With the M4 blockages set back along the whole edge, the router could lead M4 wires up to the notch, where sign-off
keeps them a spacing away from it. l4 (commit ca33750) puts both blockages back on the edge and cuts a window out of
their strip before each ingress pin end only: 0.072 um deep, and reaching 0.072 um above and below the pin
(``flow/pins.tcl``, 35 windows). The router's check reported 0 markers in the route, finish and ECO stages, and
sign-off's routing and DRC checks passed on it (run s5). The LEF abstract's pins are where they were: its 249 pins
(247 signal pins, VDD and VSS) have the same layers and rectangles as in the abstract of s2, shape for shape; the
ingress pins stand from 73.90 to 99.72 um on M4, ending at x = 142.182 um.

Cells added after synthesis
===========================

``make cell-table`` tables every cell of the routed database that synthesis did not make, by class and by the stage
that added it, and fails unless the classes add up to the routed count. On s2 it gave 10,876 cells over the 52,383
of synthesis. The paths behind the large classes:

* Hold buffers, 6,732. ``make hold-causes`` took them out of the clock-tree database again and timed their endpoints.
  5,227 stood on scan links (SI pins), needed in shift mode at FF. Of the 12,811 links, 7,089 joined flops on one
  clock-tree leaf, and none of those came within 10 ps of a hold miss; 5,706 joined flops on different leaves, and
  3,514 of them came within 10 ps (787 below 0). The chains were stitched by location after global placement, before
  any leaf existed. Another 619 stood at SRAM inputs: the SRAM clock's delay stage had taken its lead from above the
  tolerance to 63 ps, against the plan's 80 ps.
* scan_en repeaters, 1,208, in 13 levels. Both modes hold scan_en constant, but the layout's constraints timed it at
  the functional clock against its 300 ps input budget, so timing-driven placement and setup repair built its tree
  for 700 ps over 12,811 loads.
* Timing-driven placement's buffers, 1,665, and setup repair, 815. These serve real functional paths and were left.
* Port buffers (174) are required by sign-off; tie cells (216) tie the constant inputs one to a pin.

Fixes, in commit b561474 and d352860:

* ``flow/scan_reorder.tcl``, run by the clock-tree stage once the trees stand and before any repair: each chain keeps
  its flops and ports and takes its flops leaf by leaf, in their stitched order within a leaf, and the leaves in the
  mean stitched position of their flops. Links between leaves fell from 5,691 to 991 in l2 and from 5,857 to 1,051
  in l4. The order goes to ``build/flow/cts/scan_chains.json``, which the scan shift check reads.
* The SRAM clock's delay stage is taken out again where it would bring the lead below its tolerance (l2: 74.1 ps with
  one stage; l4: 76.8 ps).
* ``constraints/flow.sdc`` bounds scan_en by the shift period less its input budget (9.7 ns). The mode constraints,
  which sign-off reads, are unchanged.

Hold margin
===========

Hold repair targeted 10 ps over the 10 ps uncertainty at the clock tree and on global routes, and 5 ps in the ECO.
``make hold-margin`` compared, endpoint by endpoint at FF on the s2 layout, the hold slack on global-route estimates
with that on the extracted detailed routes (same netlist, 39,775 endpoints)::

    extracted minus estimate: mean 0.96, standard deviation 4.71 ps
    near the target (estimate < 30 ps): 16,385 endpoints, mean 0.25, p1 -3.98, p5 -1.83, worst -16.13
    estimate >= 10 and extracted < 5: 1; extracted < 0: 0

The large errors lie on scan_en and port endpoints with over 80 ps of slack. Near the target the estimate is good to
about 4 ps, so l3 (commit d88f34f) takes both margins to 5 ps. That took out only 14 hold buffers (2,048 in l2, 2,034
in l3), since a buffer adds more than the margin's difference to a path that misses at all, and the worst FF hold
after the ECO stayed at +10.0 ps. The margins stay at 5 ps.

Layouts
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Added cells
     - Hold buffers
     - Setup at SS, func (ECO)
     - Hold at FF (ECO)
     - Router markers
   * - s2
     - signed-off layout
     - 10,876
     - 6,732
     - +27.6 ps
     - +9.8 ps
     - 140
   * - l1
     - flow blockage set back
     - not reached
     - not reached
     - not reached
     - not reached
     - 105, route stopped
   * - l2
     - both blockages set back, chains by leaf, SRAM lead, scan_en bound
     - 5,446
     - 2,048
     - +36.7 ps
     - +9.9 ps
     - 0
   * - l3
     - hold margins 5 ps
     - 5,432
     - 2,034
     - +42.3 ps
     - +10.0 ps
     - 0
   * - l4
     - pin windows in the blockages
     - 5,543
     - 2,221
     - +11.3 ps
     - +8.1 ps
     - 0

The ECO times the func and shift constraints on the layout's own extraction, which reads setup slack 15 to 25 ps
lower than sign-off on the same layout. Placement before the tree (ideal clocks) read -32.4 ps at SS in s2 and -94.8
and -90.3 ps in l3 and l4, on paths from one flop of the 16-point IFFT to 15 of its pipeline registers; repair after
the tree cleared them in every run. l4 differs from l3 only in the blockages at the notch, from the pin stage on, and
its placement came out with the worst paths on the twiddle multiplier of the FFT's fourth stage.
