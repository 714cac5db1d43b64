==========================================================
Runs y1 to y8: release 3.0's layouts in the compact outline
==========================================================

Release 3.0 lays out release 2.2's RTL (rtl/ at 45edd01, equal to ECO 2's patched copy file for file) in the outline
that the compact grade's die limit sets. Every run is ``make route`` or ``make views`` from synthesis on, on four
threads, with the same settings except where a row says otherwise; each took three to seven minutes. Slack is setup
at SS and hold at FF, in ps, with core_clk at 0.9 ns; "placed" is the detailed placement's report with ideal clocks,
"tree" is after the clock tree's repair, "routed" is on the layout tool's extraction of the detailed routes.

Outline
=======

``make outline`` on 3.0's first synthesis (57,000 standard cells, 14,131 flops counted as scan flops, 9,666.7 um2, and
nine macros, 4,962.5 um2) took the largest 1.5:1 box within 30,400 um2 at whole rows and sites: 213.030 x 142.020 um
(30,254.5 um2, 518 rows, 3,905 sites), the notch from (138.456, 71.010) um and a core L of 24,196.8 um2, so the
synthesized cells and macros start at 60.46% of the L (commit 522d728). Release 2.2's outline was 225.180 x 150.120 um.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 6 24 12 12 12 34

   * - Run
     - Change
     - Placed
     - Tree
     - Routed
     - Result
   * - y1
     - first layout in the compact outline, 2.2's macro step
     - -20.2, TNS -129
     - +27.1 / +5.7
     - not reached
     - global route without overflow (19.6% of the tracks, 0.8% of the die above what detailed routing can fill, at
       the channel beside stage 2's delay line); after repair on global routes +24.9 / +7.9; detailed routing left
       258 markers (123 metal spacing, 76 shorts, 53 end-of-line keep-out on M4 and M5), all but one at x 150.86 to
       150.97 um, the pin column of stage 1's delay line, which faces the foot's corner channel
   * - y2
     - pin columns centred on an M5 track
     - -22.7
     - +31.3 / +6.1
     - not reached
     - 387 markers, again at stage 1's pins (177 metal spacing and 78 shorts on M4), the router naming "more nets than
       tracks" and "pins hemmed in by obstructions or supply wires"; the markers showed M5 wires and vias laid on the
       pins and M4 stubs reaching the SRAM's own supply pins at 0.048 um inside its edge
   * - y3
     - every pin column midway between two M5 tracks
     - not read
     - +25.2 / +5.7
     - not reached
     - 1 marker: the back-to-back framer pair (antennas 3 and 0) stood 0.040 um apart, an M4 spacing fault between
       the two macros
   * - y4
     - a column that holds no M5 track stays (commit 7002f39)
     - -51.7
     - not read
     - +36.2 / +6.9
     - 0 markers, 62 s of routing; the SRAM clock pins led their registers by only 68.6 to 77.4 ps at SS (stage 3's
       wclk below the 70 ps floor), because the register tree is shorter (256.2 ps of insertion at SS)
   * - y5
     - SRAM clock tree on SLVT buffers (commit 2ef9a25)
     - -51.7
     - +5.9 / +6.3
     - +32.3 / +6.7
     - 0 markers; the SRAM tree led by 91.4 to 102.3 ps, and one delay cell at each gate brought the pins to 80.1 to
       86.3 ps
   * - y6
     - settings' reasons written, the router's guides kept (commits 159bdf8, a064b99)
     - -51.7
     - +5.9 / +6.3
     - +32.3 / +6.7
     - the same layout as y5; finishing, the timing ECO and the views; signed off in run z1

Run y7 (commit 6a38b6d) added a step to the clock tree stage that takes each trunk buffer one size smaller where
its loads would still see at most 50 ps at SS, undone as a whole if the skew or the port spread passes its bound.
82 of the 126 trunk buffers qualified, and together they gave 46.0 ps of skew against the bound of 28.8, so the step
was undone. With it, and with two settings comments corrected, the final DEF is y6's bit for bit (sha256
f0a507e614302424...), so run z1's sign-off stands for it.

The placed slack of y4 to y6 is worse than y1's because the SRAMs moved by 0.030 to 0.048 um and global placement
followed a different course; the tree's repair closes it in every run. The placement is the same in y4, y5 and y6.

Run y8: setup repair after placement
====================================

The placements of y1 to y7 missed the period at SS by 20 to 52 ps with ideal clocks (scan flops, clock gates, the
derates and the uncertainty counted), and only the tree's repair closed them. Run y8 (commits 38374aa and 9c023d1)
repairs setup after placement (flow/detail_place.tcl, margin 0, with the scan ports' paths left to the repair after
the tree): the placed design meets the period with +15.3 ps (TNS 0), the repair resizing 7,074 cells (4,749 of them
to another threshold voltage), adding 168 buffers and removing 389. A first try without the scan ports left out
stopped at the tree stage: the repair had hung scan_out[4]'s path on a functional inverter of the last flop's output,
and the reordering's tap behind that inverter left chain 4 with an odd number of inverters; a second, with the scan
ports left out, stopped the same way at chain 13. The reordering now takes the tap at the first point behind which
only the port's path lies with an even number of inverters to the port. Then: after the tree +28.8 / +6.6 ps, global
route without overflow, 0 router markers, +35.0 / +3.5 ps routed, and after the timing ECO +35.0 / +7.9 ps. The
final DEF (sha256 2cd5a823bbcea48b...) is signed off by run z4, and it is release 3.0's layout.

What y1 to y8 decided
=====================

* An SRAM's M4 pin column must hold no M5 track. flow/macros.tcl moves an SRAM whose column holds one west by at most
  0.047 um, to stand midway between two tracks, and leaves one that holds none, so that the back-to-back framer pair
  still abuts. Only stage 1's delay line showed the fault, the one SRAM whose pins face the narrow corner channel
  (11.46 um of rows, filled by stage 1's five word registers), so that most of its nets reach the pins along the
  column rather than straight from the west.
* The SRAM clock tree is built of SLVT buffers (flow/settings/cts.tcl).
* The layout settings stay release 2.2's, each with its reason written in flow/settings: the placer's density 0.65
  with no padding, the layer adjustments, the strap pitches.
* Setup is repaired after placement, so that the placed design meets the period before the clock tree (y8).

Checks at the first placement
=============================

* Floorplan check on y1's placement: utilization of the L 61.3%, synthesized cells and macros 14,629.2 um2 against a
  ceiling of 15,002.0 um2 (62%); u_regs (6,627 cells, 1,245 um2) and u_loops (4,324 cells, 766 um2) 100% in the
  register region (the L west of the foot and below the framer row's halo); the foot's corner channel x 137.38 to
  148.87 um with all 160 flops of stage 1's five word registers inside; 16 chains, core chains of 935 to 936.
* Density map (scripts/density_map.py, doc/figures/density_30_placed.png, on y6's placement): 55.4% of the free rows
  overall; 2,624 um2 of rows below 25% (10.8% of the core), most of it the west end of the top arm (1,351 um2 at
  0.9%), where nothing is tied, as run d1 found in release 2.2.
* Congestion map (``make congestion-map``, doc/figures/congestion_30.png, from y6's global route): 19.2% of the tracks
  by the router's own count; the tightest gcells are on M4 at stage 3's pin column (pin access, up to 236%) and on M2
  in the IFFT logic near the west edge (up to 177%).
