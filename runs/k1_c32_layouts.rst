===================================================
Runs k1 and k2: the 32-context derivative's layouts
===================================================

Run k1 lays out kura_fcrx_c32 (``make PRODUCT=kura_fcrx_c32 views``, four threads) with release 3.0's outline, pins,
SRAM places, power grid, slices and SRAM clock tree, and only the derivative's floorplan settings added
(flow/settings/c32). It met the period at every stage, routed with no marker and passed the floorplan check, and
its final DEF (sha256 52a4c29d1c07cc44...) passed every check of sign-off (run m1), but the clock report on the routed
layout found one SRAM clock lead under its window. Run k2 changed the SRAM tree's delay stages and nothing before the
clock tree. The flow took 34 s to detailed placement, 90 s for the clock tree, 51 s for routing and about 6 minutes
from synthesis to the views.

First synthesis
===============

.. list-table:: Synthesis by unit, 16 and 32 contexts (area with the units' SRAMs, flops as plain flops)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Unit
     - Cells, 3.0
     - Cells, c32
     - Flops, 3.0
     - Flops, c32
     - Area um2, c32 (3.0)
   * - u_loops
     - 4,330
     - 7,342
     - 1,216
     - 2,192
     - 1,178.0 (675.3)
   * - u_regs
     - 6,634
     - 8,173
     - 2,377
     - 2,953
     - 1,333.4 (1,070.3)
   * - u_extractor
     - 3,165
     - 3,684
     - 487
     - 519
     - 512.4 (451.6)
   * - u_rotator
     - 4,980
     - 5,434
     - 814
     - 814
     - 747.5 (706.0)
   * - other units
     - 37,900
     - 38,301
     - 9,244
     - 9,244
     - 10,735.9 (10,695.9)
   * - total
     - 57,009
     - 62,934
     - 14,138
     - 15,722
     - 14,507.2 (13,599.1)

Counted with flops as their scan twins, the derivative's synthesis gives 62,925 standard cells of 10,690.4 um2
against 3.0's 57,000 and 9,666.7 um2, so it is 5,925 cells and 1,023.7 um2 larger. With the 4,962.5 um2 of macros it
starts at 64.69% of the core L (3.0: 60.46%). The loops carry half of the growth (one second-order loop per user,
3,012 cells), the register file a quarter (the shadow and active arrays, 576 flops more), and the extractor and
rotator the wider selection muxes. The other units differ by synthesis's own variation (u_fft +283 cells, u_ifft
+117). The plan's estimate was about 4,800 cells and 1,000 um2.

From these figures flow/settings/c32/floorplan.tcl sets the floorplan check's start at 64.7% with the window to
72.7%, and the area ceiling at 66% of the core L (15,969.9 um2, 317 um2 above the first synthesis).

Placement
=========

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0 (y8)
     - kura_fcrx_c32 (k1)
   * - Setup at SS after placement, ideal clocks
     - +15.3 ps
     - +20.1 ps (TNS 0)
   * - Utilization of the core L, placed
     - 61.3% (y1)
     - 65.9%
   * - Cell density over the free rows
     - 55.4%
     - 61.7%
   * - Free rows in bins below 25%
     - 2,624 um2 (y6)
     - 724.5 um2
   * - Core scan chains
     - 935 to 936 flops
     - 1,041 to 1,042 flops

The placer's density stays 0.65 with no padding. The density map (doc/figures/c32/density_placed.png) has no large
empty region left: the west end of the top arm, which held 0.9% in 3.0, now stands at about 50 to 60%, and the six
regions below 25% are single bins beside the bin buffer's and framer's SRAMs and in the top-left corner.

The placer put the register file's context arrays, the shadow and active words of all 32 contexts (1,152 flops and 32
clock gates), into the top arm west of the framer row, together with the extractor's context selection (its one-hot
select, remaining-bin count and next-context registers). The loops' per-user state stays in the bottom arm's west
end, under the IFFT. In 3.0 the arrays stood at (46, 36) um; in k1 their centroid is at (14.8, 113.3) um.

.. list-table:: Floorplan check on k1's placement
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - Synthesized cells and macros
     - 15,652.9 um2 against a ceiling of 15,969.9 um2 (66%)
   * - Placed utilization of the core L
     - 65.9%, window 63.7% to 72.7%
   * - u_regs in the register region (with the top arm's west end)
     - 100% of 8,148 cells, 2,837 of them in the top arm's west end
   * - u_loops in the register region
     - 100% of 7,330 cells, none in the top arm's west end
   * - Context arrays in the top arm's west end (by query)
     - 1,048 of 1,184 cells (88.5%), at least 85% required
   * - Stage 1's five word registers in the corner channel
     - 160 of 160

The query (``west_arm_state``, flow/settings/c32/place.tcl) and the wider register region
(``register_region_west_arm``) were each seen to fail the check on a bad settings copy: with the share raised to 95%
the check stopped on "88.5% of u_regs.active* u_regs.g_context* stand in the top arm west of the framer row, under
95%", and with the west end left out of the region on "u_regs has 65.2% of its cells in the register region, under
90%".

Routing
=======

Global routing ended without overflow, with 22.1% of the tracks used (3.0's y6: 19.2%). The congestion map
(doc/figures/c32/congestion.png) has its tightest gcells where 3.0's were: on M4 at the pin edge of stage 3's delay
line (up to 236% of the free tracks, where the pins are reached) and on M2 in the IFFT and egress logic by the west
edge (up to 183%). The top arm's west end reads 60 to 80% on its worst layer, below the IFFT's rows. Detailed routing
ended with no marker.

.. list-table:: Slack after each stage, setup at SS and hold at FF (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup
     - Hold
   * - Clock tree, after repair
     - +26.6
     - +6.0
   * - Global routes, before repair
     - +18.2
     - -4.2
   * - Global routes, after repair
     - +36.8
     - +8.6
   * - Detailed routes, the layout tool's extraction
     - +43.9
     - +7.1
   * - Timing ECO, after (func mode, 183 cells added)
     - +25.6
     - +8.9

The register tree's trunk has 201 buffers (3.0: 126), three of them grown one size, with 57.9 ps of slew at its loads
on the wire estimate, inside the 60 ps limit; the smaller cells gave 66.8 ps of skew, so the trunk was not sized down.
Skew is 26.4 ps and the port registers lie within 14.7 ps of the mean. The mean insertion at SS is 262.8 ps for
core_clk and 275.4 ps for axil_clk. The SRAM tree on SLVT buffers led by 101.6 to 112.5 ps before its delay stages,
and the clock tree stage put the 12 SRAM clock pins at 71.8 to 82.7 ps ahead of their registers. The clock report on
the routed layout is in run m1's record.

Run k2: SRAM clock leads inside the window
==========================================

The clock report on k1's routed layout (``make PRODUCT=kura_fcrx_c32 clock-report``) failed::

    clock-report: SRAM u_core.u_framer.g_antenna\[3\].u_buffer.u_macro/clk lead 68.6 ps at SS, 38.0 ps at FF; ...
    clock-report: SRAM clock lead outside 80 +/- 10 ps at SS in 1 pins (build/c32/clock_report/func_sram.rpt)

The tree stage had put one delay stage on the whole SRAM tree, which took the leads from 101.6 to 112.5 ps down to
71.8 to 82.7 ps on the wire estimate, and routing took the framer's fourth SRAM 3.2 ps lower. The stage was kept
because the lowest estimated lead lay inside the window, with no room for the estimate's error. flow/cts.tcl now keeps
every lead a guard inside the tolerance (``sram_clock_guard``, 0 in kura_fcrx's settings, so its layout is
unchanged, and 5 ps in flow/settings/c32/cts.tcl). In k2 the shared stage then goes, and each gate gets its own delay
cells (16 in all), which put the 12 pins at 79.1 to 85.0 ps on the estimate. The routed layout gives 71.8 to 82.9 ps
at SS: routing took the leads 2 to 7.5 ps below the estimate, most at stage 1's read clock.

The timing ECO of k2 added 282 cells, against 183 in k1, and the router then left three markers (one end-of-line and
two spacing, on M4) at stage 1's SRAM pin column beside the corner channel, all on the net of one repair buffer
driving an SRAM input. flow/eco.tcl now routes the nets named at any marker again from their guides, twice at most;
one round cleared them. kura_fcrx's ECO leaves no marker, so its layout does not take that path, and its rebuild at
this commit gave release 3.0's final DEF bit for bit.

.. list-table:: Runs k1 and k2, setup at SS and hold at FF (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - k1
     - k2
   * - Clock tree, after repair
     - +26.6 / +6.0
     - +25.5 / +6.2
   * - Global routes, before repair
     - +18.2 / -4.2
     - +8.1 / -7.0
   * - Detailed routes, the layout tool's extraction
     - +43.9 / +7.1
     - +27.6 / +4.3
   * - Timing ECO, after (func mode)
     - +25.6 / +8.9
     - +27.6 / +9.0
   * - SRAM clock leads at SS, routed
     - 68.6 to 82.7 (clock report fails)
     - 71.8 to 82.9
   * - Final DEF, sha256
     - 52a4c29d1c07cc44...
     - 6b8c011f45a47984...

On k2's layout every project check passes: the clock report in both modes (clock-path slew 54.5 ps at SS), the Vt
share (SLVT 10.7% of 68,694 cells), the scan flush through all 16 chains (1,041 to 1,042 flops, no mismatch), the
four-state reset (12 control outputs, no unknown value), the port paths, the slice report (100% within 1 um), the
floorplan check (67.7% placed; 89.4% of the context arrays in the top arm's west end) and the abstract comparison
with kura_fcrx (249 pins, size and outline equal). Run m3 signs it off.


Worst paths by cause
====================

``make PRODUCT=kura_fcrx_c32 worst-paths`` on k2's layout with run m3's parasitics classified 17,850 paths. The worst
setup paths at SS are in the long FFT's twiddle multipliers (+33.7 ps, 18 to 19 cells of logic), as in release 3.0.
The paths that start at a context register, which 32 contexts double, are not among them: the worst is +114.2 ps, from
a shadow word in the top arm's west end to the register file's count of wide contexts, and the arrays reach the
extractor's fetch with +168.1 ps or more. The worst hold paths at FF are the s_axil_araddr inputs (+8.7 ps) and scan
links (+9.4 ps).

Where the two wide buses run
============================

A read of k2's final DEF (the nets between units, with each cell's place) shows both wide buses ending inside one
region. 540 nets run from register-file cells in the top arm's west end to extractor cells, ctx_active among them,
and 990 of their 997 extractor loads stand in that region too, among the 625 extractor cells of the context
selection. The 418 nets from the loops to the extractor, the delay bus, end at extractor cells whose centroid, at
(57.4, 27.7) um, is that of the loop cells that drive them: the selection of one user's delay stands beside the loops
in the bottom arm.
