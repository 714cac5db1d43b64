=====================================
d1: where the area is in release 2.2
=====================================

Release 3.0 must fit the block in a bounding box of at most 30,400 um\ :sup:`2` (about 213.0 x 142.0 um, 518
rows), against release 2.2's 225.18 x 150.12 um (33,804 um\ :sup:`2`). Run d1 measures where release 2.2's rows are
filled and where they are empty, so that the new floorplan can be chosen from the measured figures. Release 2.2 keeps
release 2.1's detailed placement and adds ten cells, and the flow settings at this commit are those of 2.1 and 2.2,
so flow/floorplan.tcl, flow/macros.tcl, flow/slices.tcl and their settings describe this layout exactly.

The density map comes from ``scripts/density_map.py``, which bins the core into squares of 185 sites by 37 rows
(9.99 um) from the lowest row's origin and divides each bin's standard-cell area by its free row area. Free rows are
rows clear of macros, halos and hard placement blockages. Fill and decap cells are left out, and taps are counted on
their own. The script ran at commit edb3a52 with PLATFORM_DIR set to the kit::

    scripts/density_map.py /var/cache/kura-fcrx/ref22/8_detail_place.def --out build/density/placed_22
    scripts/density_map.py /var/cache/kura-fcrx/ref22/final_22.def --out build/density/final_22
    scripts/density_map.py /var/cache/kura-fcrx/ref22/8_detail_place.def --out build/density/fine_22 \
        --bin-sites 37 --bin-rows 7 --scale 5

.. list-table:: Inputs
   :header-rows: 1

   * - File
     - Content
     - sha256
   * - 8_detail_place.def
     - release 2.1's detailed placement, kept by 2.2
     - 2f53b89cfd776a9e...
   * - final_22.def
     - release 2.2's routed DEF with fill, decap and tap cells
     - 95d7bb9156117b7e...
   * - slice_sites.tsv
     - the scripted slice sites of flow/slices.tcl
     - 7d5341661e9a9bcd...

The map below is the first command's PNG of the detailed placement, reduced for this record with
``convert placed_22.png -resize 800x +dither -colors 32 -strip``. Gray boxes are the SRAMs, light gray their 2 um halos, the hatched
corner the notch, and the red boxes the empty regions, numbered as in the table further down.

.. image:: ../doc/figures/density_22.png
   :width: 800
   :alt: Cell density of release 2.2's placement in 9.99 um bins

Summary
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Detailed placement
     - Final DEF, fill left out
   * - Logic cells (flops, clock cells and buffers included)
     - 59,703, 9,905.6 um\ :sup:`2`
     - 63,523, 10,423.0 um\ :sup:`2`
   * - Free rows
     - 20,722.5 um\ :sup:`2`
     - 20,722.5 um\ :sup:`2`
   * - Overall density
     - 47.8%
     - 50.3%
   * - Bins with free rows (at least 10% of a bin)
     - 243
     - 243
   * - Bins below 20%, below 50%, above 80%
     - 59, 100, 11
     - 56, 96, 24
   * - Bins below 25%, their free rows
     - 69, 5,746.4 um\ :sup:`2` holding 440.2 um\ :sup:`2`
     - 64, 5,382.0 um\ :sup:`2` holding 385.6 um\ :sup:`2`
   * - Empty regions (connected bins below 25%)
     - 6
     - 4

The final DEF counts the same 63,523 cells and 10,423 um\ :sup:`2` that sign-off reports for release 2.2, so the
script's classes agree with sign-off's count. With 2 um bins (37 sites by 7 rows) the detailed placement has
5,959.6 um\ :sup:`2` of free rows below 25%, holding 124.1 um\ :sup:`2`, so the empty area does not depend on the
bin size.

The bottom arm (below y = 73.98 um) is filled evenly, at 61.8% over 13,291.7 um\ :sup:`2` of rows, and the median
of the bins with a whole bin of rows is 62.5%. The top arm holds 1,695.7 um\ :sup:`2` of cells over 7,430.8 um\ :sup:`2` of rows (22.8%).
Nearly all the empty area of the block is in the top arm.

Empty regions and their causes
==============================

The regions are those of the detailed placement in 9.99 um bins. Region 1 joins several areas with different causes,
so its parts are measured apart over windows of the floorplan's own coordinates.

.. list-table::
   :header-rows: 1
   :widths: 6 22 16 56

   * - Region
     - Box (um), free rows, density
     - Cause
     - How it was established
   * - 1
     - (1.08, 71.01) to (145.26, 149.04), 4,819 um\ :sup:`2`, 6.2%
     - the placer's density target, with nothing tied to the top arm
     - The bottom arm stands at 61.8%, the 0.65 of ``placement_density`` in flow/settings/place.tcl. At that density
       the 9,905.6 um\ :sup:`2` of cells need 15,240 um\ :sup:`2` of rows, which leaves 5,483 um\ :sup:`2` of the
       20,722.5 spare, against 5,746 um\ :sup:`2` measured below 25%. The placer leaves the spare rows where the
       fewest nets pull, and no logic is tied to the top arm (see the parts below).
   * - 1a
     - (1.08, 105.04) to (40.38, 149.04), 1,727 um\ :sup:`2`, 0.0%
     - register file, contexts and timing loops placed in the bottom arm
     - These rows, west of the framer row, hold no cell. The units that the design plan's Macros section puts there
       sit in the bottom arm (next section). The flow sets no region, group or fence (none in flow/, and the DEF has
       no REGIONS or GROUPS section), and the units' ports (``s_axil_``, ``err_``) are on the south edge
       (flow/pins.tcl, ``spread_pins configuration`` and ``spread_pins error``), so the placer draws them south.
   * - 1b
     - (40.38, 92) to (145.26, 105.04), 1,367 um\ :sup:`2`, 17.9%
     - the placer's density target
     - The band under the framer SRAMs holds the framer's read logic and the edge of the IFFT and rotator, which
       stop at about y = 92 um. Between y = 73.98 and 105.04 um the band is at 35.2%.
   * - 1c, 6
     - framer channels, rows (61.1, 105.04) to (75.1, 149.04) and (112.54, 105.04) to (126.54, 149.04),
       613 um\ :sup:`2` each, 11.4% and 29.3%
     - the channel rule beside the SRAMs, with little logic to fill it
     - ``framer_channel 18.0`` in flow/settings/macros.tcl gives 14 um of rows between the 2 um halos of facing
       pin edges. The framer has 1,856 cells and 344 um\ :sup:`2`, about a quarter of its two channels' rows.
       Region 6 is the top of the east channel, a part bin at 23.5%.
   * - 2
     - (94.55, 1.08) to (108.54, 31.05), 419 um\ :sup:`2`, 12.0%
     - the channel rule between the bin-buffer SRAMs
     - ``bin_channel 18.0`` gives 616 um\ :sup:`2` of rows between the pair's facing pins (28.1% over the whole
       channel). The bin buffer's own logic is 235 cells and 42 um\ :sup:`2`.
   * - 3
     - (120.96, 41.04) to (130.95, 71.01), 264 um\ :sup:`2`, 15.9%
     - a seam between the slices of the arm band and the foot
     - The 2 um map shows an empty seam from the top of the east bin-buffer SRAM (y = 45 um) to the top arm at
       x = 115 to 130 um. No slice site lies in x = 107 to 146 um between y = 30 and 95 um (slice_sites.tsv). The
       arm band ends at the bin buffer's pins (``set arm_east $bin_pins`` in flow/slices.tcl, last column at
       106 um) and the FFT's first channel begins at the notch's edge (146 um). The slices are locked cells and
       create no blockage (5,208 slice sites, the DEF's 9,226 fixed instances being these, 3,997 taps, 9 SRAMs
       and 12 SRAM clock gates), so the FFT and the rotator each gather round their own slices and the seam takes
       the spare rows.
   * - 4
     - (1.08, 1.08) to (11.07, 11.07), 100 um\ :sup:`2`, 22.3%
     - the placer's whitespace at the core's corner, under configuration pins
     - The bin lies under ``s_axil_araddr`` and ``s_axil_awaddr`` pins and holds timing-loop cells and a few repair
       buffers.
       The pins carry no placement blockage (the DEF's only placement blockage is the notch, and its layer
       blockages are the notch's, cut round the ingress pins on M4). In the final DEF the bin is above 25%.
   * - 5
     - (41.04, 1.08) to (51.03, 11.07), 100 um\ :sup:`2`, 14.9%
     - as region 4
     - The bin lies under 22 ``s_axil_wdata`` pins and holds register-file and AXI4-Lite cells. It reads 23.1% in
       the final DEF.

Two other candidates were checked and found not to leave empty rows. The notch edge is filled: the rows along the
notch's inner edge below the east framer SRAM, (129.26, 73.98) to (145.26, 105.04), hold 972 FFT cells at 39.9%, and
the rows along the notch's lower edge are the FFT's channels at 59 to 77%. The macro halos carry no rows at all,
because the tap cell step cuts the rows at the halo (``tapcell ... -halo_width_x $macro_halo`` in flow/macros.tcl), so
they are lost area and not empty rows. Pins add no placement blockage anywhere.

.. list-table:: Channels beside the SRAMs
   :header-rows: 1

   * - Channel
     - Rows (um\ :sup:`2`)
     - Density
   * - Framer, west pair
     - 613.0
     - 11.4%
   * - Framer, east pair
     - 613.0
     - 29.3%
   * - Bin buffer
     - 615.7
     - 28.1%
   * - FFT, west of stage 1 (first slice channel)
     - 559.6
     - 59.0%
   * - FFT, stages 1 to 2
     - 420.1
     - 61.5%
   * - FFT, stages 2 to 3
     - 420.1
     - 76.6%
   * - Bin buffer to the foot (``bin_to_foot``)
     - 703.6
     - 62.4%

The FFT's channels are full because flow/slices.tcl puts the FFT's slices in them. The framer and bin-buffer channels
have no slices and little logic of their own.

Register file, contexts and timing loops
========================================

The register file (``u_regs``, with the contexts ``u_regs.g_context[*]``) has 6,628 cells and 1,242.0 um\ :sup:`2`,
and the timing loops (``u_loops.g_user[*]``) 4,370 cells and 767.5 um\ :sup:`2`. With the AXI4-Lite engine
(``u_axil``, 49.5 um\ :sup:`2`) they are 2,059.0 um\ :sup:`2`. Only 115 of the 10,998 register-file and loop cells
lie in the top arm. The register file spans x = 34 to 101 um and y = 6 to 69 um (5th to 95th percentile), centred
at (61.0, 35.4) um, west of the bin buffer. The loops stand in the south-west corner, x = 3 to 36 um and y = 6 to
46 um, centred at (18.5, 23.7) um. The 40 bins in which these units hold at least half the cell area have
3,569.3 um\ :sup:`2` of rows at 58.7%, between x = 1 and 111 um and y = 1 and 81 um, and hold 85% of the units'
area.

The rows west of the framer row in the top arm run from x = 1.08 to 40.38 um (39.3 um to the halo of the west framer
SRAM) beside the SRAMs from y = 105.04 to 149.04 um. They are 1,727.4 um\ :sup:`2` of rows with no cell, only taps.
The whole west end of the arm, from y = 73.98 um up, is 2,948 um\ :sup:`2` of rows at 10.1%, whose few cells are
the egress and IFFT spilling up from the bottom arm.

Area split
==========

The core L is 27,080.3 um\ :sup:`2` (the outline of 27,886.3 um\ :sup:`2` less the 1.08 um core margin).

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
     - Share of the core L
   * - Synthesized cells, flops as scan flops (57,495)
     - 9,703.1
     - 35.8%
   * - Placed cells, detailed placement (59,703)
     - 9,905.6
     - 36.6%
   * - Placed cells, final DEF (63,523)
     - 10,423.0
     - 38.5%
   * - Macros (nine SRAMs)
     - 4,962.5
     - 18.3%
   * - Halos inside the core (1,828.0 with the parts past the core edge)
     - 1,352.8
     - 5.0%
   * - Rows, all free
     - 20,722.5
     - 76.5%
   * - of which the six channels of the table above
     - 3,241.5
     - 12.0%
   * - Taps (3,997)
     - 116.6
     - 0.4%
   * - Rows in bins below 25%, detailed placement
     - 5,746.4 (holding 440.2 of cells)
     - 21.2%
   * - Rows in bins below 25%, final DEF
     - 5,382.0 (holding 385.6 of cells)
     - 19.9%

The core less the macros, the halos inside it and the rows leaves 42.5 um\ :sup:`2`, the slivers that the row cut
rounds to the site grid.

What this means for the compact outline
=======================================

A die of 213.0 x 142.0 um with the notch from x = 138.5 um (and y = 71.0 um) has a core L of about
24,194 um\ :sup:`2`: a bottom arm of 210.84 x 68.84 um (14,514 um\ :sup:`2`) and a top arm of 136.34 x 71.0 um
(9,680 um\ :sup:`2`). The 9,703 um\ :sup:`2` of synthesized cells and 4,962 um\ :sup:`2` of macros take 60.6% of it.
With the same macro arrangement and 2.2's halos inside the core (about 1,353 um\ :sup:`2`), the rows come to about
17,840 um\ :sup:`2`, and 2.2's placed cells would stand at 55.5% (detailed placement) and 58.4% (final DEF). At the
placer's 0.65 the cells need 15,240 um\ :sup:`2` of rows (16,035 with the final DEF's), which leaves about
2,600 um\ :sup:`2` spare, against 5,483 um\ :sup:`2` in 2.2.

The compact outline therefore has room for the cells only if the top arm is filled. If the bottom arm keeps 2.2's
loss to macros and halos (2,966 um\ :sup:`2`) and 2.2's 61.8%, its 11,548 um\ :sup:`2` of rows take about
7,140 um\ :sup:`2` of cells, and the top arm must take the remaining 2,770 um\ :sup:`2` on about 6,290 um\ :sup:`2` of
rows, 44% against 2.2's 22.8%. The register file, contexts and timing loops (2,059 um\ :sup:`2`, about
3,170 um\ :sup:`2` of rows at 0.65) are the natural load for it, as the design plan's Macros section intends. In 2.2
the placer pulled them to their south-edge ports, so 3.0 needs either a region for them in the top arm or their ports
moved beside it. The framer row keeps its 102.88 um (four SRAMs and two 18 um channels), which leaves a west end of
33.46 um in the narrower top arm (31.46 um of rows beyond the halo, about 2,230 um\ :sup:`2` from y = 69.92 um up).
The framer and bin-buffer channels (1,842 um\ :sup:`2` at 11 to 29%) are the next reserve: they are set by the 14 um
tap rule, so they can only be used, not narrowed.

These figures are arithmetic on 2.2's measured areas and assume 2.2's macro arrangement. They are not a placement of
the new outline, which the first placement of 3.0 will measure with the same script.

Not checked
===========

* The database 8_detail_place.odb (sha256 19ff2655b0cf1e0e...) could not be read by the installed OpenROAD, whose
  database schema is older (revision 0.139 of the file against 0.129), so every figure comes from the DEF files.
  The DEF carries the same placement, blockages and halos.
* The script was seen to fail, with exit status 1 and a message, on four bad copies of the placed DEF: with the
  DIEAREA line removed ("no DIEAREA"), with one master renamed to INVx1_ASAP7_75t_Q ("masters without a LEF size
  (1)"), with the ROW lines removed ("no ROWS") and cut at 10 MB ("no END DESIGN, the file is cut short").
* The causes of regions 4 and 5 rest on the absence of any blockage and on the cells found there. The placer's own
  density map was not dumped, so its view of those bins was not compared.
