=================
Integration notes
=================

kura-fcrx is delivered as one flat hard macro, an L-shaped block of 213.03 x 142.02 um whose north-east notch, 74.574 x
71.010 um, is left for the carrier's final decimator. The radio-unit SoC carries 16 copies, one per carrier. This page
lists what the block needs at its boundary and how software brings it up. Ports and registers are specified in the
Interface chapter.

This page describes release 3.2's kura_fcrx, which has release 2.2's function, ports and port budgets in release
3.0's compact outline, with core_clk at 1.11 GHz and axil_clk at 556 MHz. Its layout is that of run u1, laid out from
RTL under constraints that derate the SRAM views' setup and hold checks as well as their delays, and run u2 signed it
off (SIGNOFF PASS, 28 checks). On the workload the block draws 88.68 mW, and its worst slack is +51.4 ps for setup at
SS and +9.0 ps for hold at FF. The figures on this page are run u2's unless another run is named. ``make
integration-figures INTEGRATION_RUN=u2`` writes the tables of power, IR drop, clock insertion,
crossing slack, port budgets, supply straps and outline, under the titles used here, to
build/flow/reports/integration.txt (and integration.json). It reads the final layout and the figures, logs and
parasitics of sign-off's run folder, and it fails if a figure cannot be found. The notes of releases 1.0 to 2.2 are
this page at their own commits.

The 32-context derivative kura_fcrx_c32
=======================================

kura_fcrx_c32 (from release 3.1) is kura_fcrx with 32 subband contexts and 32 users, for carriers with more than 16
users. It drops into the same place on the chip: its LEF abstract equals kura_fcrx's in size, outline and every pin's
name, direction, layer and shape (``make lef-compare``), and its ports, port budgets, modes, clocks, resets and supply
straps are release 3.0's. Every view carries the cell name kura_fcrx_c32 (kura_fcrx_c32.lef, .gds, .v,
kura_fcrx_c32_ss.lib and _ff.lib, the SPEF and the func and shift SDC), and ``make views`` with
``PRODUCT=kura_fcrx_c32`` writes them to build/c32/views.

.. list-table:: kura_fcrx_c32 against kura_fcrx
   :header-rows: 1

   * - Item
     - kura_fcrx (run u2)
     - kura_fcrx_c32 (run u3)
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Abstract (LEF), pins, supply straps
     - 213.030 x 142.020 um, 249 pins, 19 VDD and 20 VSS straps on M9
     - equal in size, outline and every pin and strap (``make lef-compare``)
   * - Contexts and users, CONFIG
     - 16
     - 32
   * - Power on its workload (16 contexts of 32 bins; 32 contexts of 16 bins)
     - 88.68 mW
     - 87.97 mW
   * - Static IR drop
     - 0.97%
     - 0.97%
   * - Setup slack at SS, func; hold slack at FF
     - +51.4 ps; +9.0 ps
     - +38.1 ps; +8.1 ps
   * - Mean clock insertion at SS, core_clk and axil_clk
     - 245.0 ps and 261.0 ps
     - 260.9 ps and 259.5 ps
   * - Skew that your tree may leave between the clock pins (axil_clk against core_clk)
     - -26.9 ps <= d <= +20.7 ps
     - -19.3 ps <= d <= +26.9 ps
   * - Placed cells, SLVT share
     - 62,112, 15.9%
     - 69,491, 9.8%

What differs for software is where the context count shows. CONFIG reads 32, the context, loop and window pages are
mapped for c and u up to 31, so the loop pages 0x300 to 0x3FC hold no unmapped word and the first unmapped context
addresses are 0x180 and 0x280. A commit of more than 512 bins is refused with STATUS.COMMIT_REFUSED set and the
configuration kept, and no error word is dropped, since its 5-bit user field always names a loop. The Interface
chapter gives the pages and outcomes at each count.

Bring-up above 16 users. Sixteen users at 32 bins fill a block's 512 bins, so with U users above 16 at least
2(U - 16) of them must get 16-bin subbands, and with 32 users every subband is 16 bins. A 16-bin subband meets the
40 dB limit on wrapped energy only while its user's delay stays within -2048 to +300 (-32 to +4.7 samples), so the
derivative holds the requirements' +/-32 samples only for users on 32-bin subbands. Give the 32-bin subbands to the
users whose delays can pass +300, and follow every user on a 16-bin subband as Users on 16-bin subbands describes. At
most 32 - U users keep 32-bin subbands, so if more users than that can pass +300, the carrier can't be configured
within the limit.

The two products' clock-pin skew windows differ, because their axil_clk trees stand differently against their
core_clk trees: kura_fcrx's axil_clk registers are clocked 16.0 ps after its core_clk mean at SS, the derivative's
1.4 ps before its longer core_clk tree's. A chip that may carry either product must keep axil_clk within -19.3 ps
<= d <= +20.7 ps of core_clk at the pins. The figures above are from ``make integration-figures`` on each product's
final layout and sign-off folder (``PRODUCT=kura_fcrx_c32 INTEGRATION_RUN=u3``).

What release 3.2 changes for the chip
=====================================

Release 3.2 keeps release 3.1's function, ports, port budgets, outline, pins, supply straps and abstracts. Its
constraints derate the SRAM views' setup and hold checks by 10% (55 ps for the views' 50 ps) as well as their delays,
and under them both products were laid out again from the same netlists. For you that changes the timing views and
the figures below; the Liberty models, SPEF and netlists must be taken again from release 3.2.

.. list-table:: Release 3.2 against release 3.1
   :header-rows: 1

   * - Item
     - kura_fcrx, 3.1 (run m2)
     - kura_fcrx, 3.2 (run u2)
     - kura_fcrx_c32, 3.1 (run m3)
     - kura_fcrx_c32, 3.2 (run u3)
   * - Setup slack at SS, func; hold slack at FF
     - +41.9 ps; +7.9 ps
     - +51.4 ps; +9.0 ps
     - +36.0 ps; +8.1 ps
     - +38.1 ps; +8.1 ps
   * - Mean clock insertion at SS, core_clk and axil_clk
     - 246.9 ps and 238.5 ps (run z4)
     - 245.0 ps and 261.0 ps
     - 255.8 ps and 260.5 ps
     - 260.9 ps and 259.5 ps
   * - Skew that your tree may leave between the clock pins (axil_clk against core_clk)
     - -24.2 ps <= d <= +21.8 ps
     - -26.9 ps <= d <= +20.7 ps
     - -18.0 ps <= d <= +21.8 ps
     - -19.3 ps <= d <= +26.9 ps
   * - Power on its workload; static IR drop
     - 88.35 mW; 0.97%
     - 88.68 mW; 0.97%
     - 87.95 mW; 0.99%
     - 87.97 mW; 0.97%
   * - Placed cells, SLVT share
     - 62,024, 11.8%
     - 62,112, 15.9%
     - 68,694, 10.7%
     - 69,491, 9.8%

Balance the two clock pins again with the new windows. A chip that may carry either product must keep axil_clk
within -19.3 ps <= d <= +20.7 ps of core_clk at the pins.


What release 3.0 changes for the chip
=====================================

Release 3.0 is release 2.2's function implemented again from RTL in a smaller outline. The function, ports, port
budgets, modes, clocks and reset behaviour are release 2.2's, and so are the cycles at every port. The pins stay on
the same edges and layers in the same order. What differs for you is the size of the block, the place of each pin
along its edge, the supply straps and the cells of the SRAM clock tree.

.. list-table:: Release 3.0 against release 2.2
   :header-rows: 1

   * - Item
     - 2.2 (run x2)
     - 3.0 (run z4)
   * - Die and LEF abstract (bounding box)
     - 225.180 x 150.120 um, 33,804 um\ :sup:`2`
     - 213.030 x 142.020 um, 30,254.5 um\ :sup:`2`
   * - Notch's inner corner, notch
     - (146.340, 75.060), 78.840 x 75.060 um
     - (138.456, 71.010), 74.574 x 71.010 um
   * - Pins
     - 247 signal pins, by edge as in Outline, notch and pins
     - the same edges, layers and order on every edge, at the positions below
   * - Supply straps on M9
     - 20 for VDD and 21 for VSS
     - 19 for VDD and 20 for VSS, at the same width, pitch and first centres (see Supply)
   * - SRAM clock tree
     - LVT buffers
     - SLVT buffers, a BUFx12f root and 8 tree buffers (BUFx12f and BUFx16f). The delay cells at the gates are
       chosen from LVT and SLVT buffers as in release 2.2 (12 cells, BUFx2, BUFx4, BUFx8 and BUFx12f).
   * - SLVT share of the placed cells
     - 10.6% of 63,523
     - 11.8% of 62,024
   * - 16 copies in the SoC
     - 540,864 um\ :sup:`2` of bounding box
     - 484,072 um\ :sup:`2`, about 10% less

The die, notch and straps of release 3.0 are those of the tables in Outline, notch and pins and in Supply. Its SRAM
clock tree's cells are read from the final DEF of run y8.

The SRAM clock tree is on SLVT cells because the register tree of the compact outline is shorter, with a mean core_clk
insertion at SS of 246.9 ps against 259.1 ps in release 2.2 (runs z4 and x2). With LVT cells the SRAM pins led their
registers by only 68.6 to 77.4 ps (run y4), some below the 80 +/- 10 ps window that keeps the SRAM inputs within
hold at FF. With SLVT cells every lead lies in the window at SS, at 74.5 to 86.8 ps on the final layout (run z4). The
tree's cells count in the SLVT share, whose limit of 28% is unchanged.

The pins keep their order and layer on every edge, but each group moves with the shorter edges. The table gives the
centre of the first and last pin of each group along its edge, from each release's final DEF, and the pitch between
neighbouring pins. Release 2.2's pins are release 2.1's, which its ECO kept. The pins stand on routing tracks, so
the pitch takes one of two values.

.. list-table:: Pin positions along each edge, release 2.2 (run x2) and release 3.0 (run y8)
   :header-rows: 1
   :widths: 18 18 16 14 16 14

   * - Group (pins)
     - Edge, layer
     - 2.2 first to last (um)
     - 2.2 pitch (um)
     - 3.0 first to last (um)
     - 3.0 pitch (um)
   * - s_axis\_ (35), s_axis_tdata[0] to s_axis_tvalid
     - notch's inner edge, M4, y at x = 146.244 (2.2) and 138.360 (3.0)
     - 76.044 to 104.028
     - 0.816, 0.864
     - 72.012 to 95.916
     - 0.672, 0.720
   * - m_axis\_ (42), m_axis_tdata[0] to m_axis_tvalid
     - west, M4, y at x = 0.096
     - 2.076 to 72.972
     - 1.728, 1.776
     - 2.076 to 68.940
     - 1.584, 1.632
   * - s_axil\_ (106), s_axil_araddr[0] to s_axil_wvalid
     - south, M5, x at y = 0.096
     - 2.076 to 55.116
     - 0.480, 0.528
     - 2.076 to 49.212
     - 0.432, 0.480
   * - err\_ (26), err_data[0] to err_valid
     - south, M5
     - 56.124 to 72.828
     - 0.624, 0.672
     - 50.220 to 64.908
     - 0.576, 0.624
   * - Clocks (2), axil_clk and core_clk
     - south, M5
     - 130.236 and 140.316
     - 10.080
     - 122.364 and 132.444
     - 10.080
   * - Resets (2), axil_rst_n and core_rst_n
     - south, M5
     - 135.276 and 145.356
     - 10.080
     - 127.404 and 137.436
     - 10.032
   * - Scan and test (34), scan_en, scan_in[15:0], scan_out[15:0], test_mode
     - south, M5
     - 147.324 to 223.116
     - 2.256, 2.304
     - 139.452 to 210.972
     - 2.160, 2.208

The clocks and resets alternate on the south edge (axil_clk, axil_rst_n, core_clk, core_rst_n), about 5 um apart.
The timing and power at the boundary change little. Against release 2.2 (run x2), release 3.0 draws 88.35 mW on the
workload against 87.85 mW, its worst setup slack at SS in func mode is +41.9 ps against +39.0 ps, its worst hold
slack at FF is +7.9 ps against +6.9 ps, and its static IR drop is 0.97% against 1.15%. The clock insertion is shorter
and the skew that your tree may leave between the two clock pins is now -24.2 ps <= d <= +21.8 ps (see Clocks).

What release 2.2 changes for the chip
=====================================

Only what the window table holds after a core reset changes. A WINDOW write answered OKAY is in the table once the
core is out of reset, and one answered SLVERR never reaches it (Interface chapter, "Window writes" and "Resets at the
ports"). Software that takes SLVERR to mean "not written" is right about the table from release 2.2 on. With
release 2.1 and earlier, write the entry again after a core reset that may have cut a WINDOW write off. The rule holds
in functional mode. Every port keeps release 2.1's cycles and responses, and no register but the window table changes
what it holds.

.. list-table:: Release 2.2 against release 2.1
   :header-rows: 1

   * - Item
     - 2.1 (run w6)
     - 2.2 (run x2)
   * - Cells
     - 63,513 placed, 10,421 um\ :sup:`2`
     - 63,523 placed, 10,423 um\ :sup:`2`: three scan flops and seven gates near u_regs, every other cell in place
   * - Registers in the scan chains
     - 14,128, core chains of 935 to 936 flops
     - 14,131, the three new flops in chain 6 (938 flops)
   * - Pins, pin order, outline, supply straps, port budgets
     - as release 2.0
     - unchanged (sign-off's frozen check)
   * - Power on the workload, static IR drop
     - 87.84 mW, 1.15%
     - 87.85 mW, 1.15%
   * - Worst setup at SS (func, shift), worst hold at FF
     - +39.0, +263.8 and +6.9 ps
     - +39.0, +263.9 and +6.9 ps
   * - Mean core_clk and axil_clk insertion at the registers, SS
     - 259.1 and 268.8 ps
     - 259.1 and 268.8 ps

The hand-off views of release 2.2 were written by ``make eco2-views`` of v2.2 to build/eco2/views with the same view
writer as release 2.1's (see Hand-off views). Their netlist holds the ten new cells and the new chain order, and their
parasitics come from OpenROAD's extraction, as for every view written from this commit on. The views delivered with
release 2.1 carried the layout tool's own extraction (see Hand-off views). The abstract's pins and the timing models'
arcs are those of release 2.1, and the models' values move by the extraction's change only.

Release 2.1, and with it release 2.2, has release 2.0's function, pins, port budgets in picoseconds, outline, modes, reset behaviour and cycle
timing at every port (FFT_LATENCY stays 538 cycles, and the first egress beat 86 cycles after the first bin read).
What differs for you:

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1

   * - Item
     - 2.0 (run g4)
     - 2.1 (run w6)
   * - Power on the workload
     - 111.01 mW
     - 87.84 mW
   * - Of it SRAMs, clock tree, registers, other logic
     - 73.20, 7.34, 18.03 and 12.44 mW
     - 51.20, 6.84, 17.67 and 12.14 mW
   * - Static IR drop, worse rail
     - 1.56% (VDD, 10.90 mV), 1.44% left to your grid
     - 1.15% (VSS, 8.04 mV), 1.85% left to your grid
   * - SRAM clock pins
     - Ungated, on the core_clk tree below its root buffer
     - Each behind its own ICGx8DC clock gate, enabled by its port's accesses, with scan_en as test enable, on a tree
       fed from the clock pin ahead of the register tree's root buffer
   * - SRAM clock pins ahead of core_clk's mean at the registers, SS and FF
     - 82.5 to 84.1 and 47.2 to 50.0 ps
     - 73.2 to 90.7 and 45.3 to 56.1 ps
   * - Lead of each SRAM clock pin over the registers that launch into its port, SS and FF
     - not checked per pin
     - 74.9 to 86.2 and 46.7 to 52.1 ps, held to 80 +/- 10 ps at SS
   * - Mean core_clk insertion at the registers, SS and FF
     - 253.6 and 156.2 ps
     - 259.1 and 156.6 ps
   * - Mean axil_clk insertion at the registers, SS and FF
     - 259.5 and 159.6 ps
     - 268.8 and 162.1 ps
   * - Skew tolerated between the clock pins
     - -22.8 ps <= d <= +23.5 ps
     - -27.8 ps <= d <= +22.8 ps
   * - Synthesized cells, placed cells, cell area
     - 57,495, 62,125, 10,353 um\ :sup:`2`
     - 57,454, 63,513, 10,421 um\ :sup:`2` (with 12 SRAM clock gates and 3 gates in the timing loops)
   * - Pins and obstructions of the LEF abstract
     - 39,702, none in the notch
     - 35,981, none in the notch

The registers (14,135), the die and notch, the supply straps, the port budgets and the clock periods are those of
release 2.0.


Clocks
======

core_clk (1.11 GHz, 0.9 ns) and axil_clk (556 MHz, 1.8 ns) must come from one source, with every rising edge of axil_clk on a rising
edge of core_clk. Both clocks must run during a reset. In shift mode both run at 100 MHz.

Insertion delay
---------------

The insertion delay is the time from a clock pin of the block to the clock pins of the registers or SRAMs that it
drives, taken midway between the early and the late arrival (the constraints derate cells and wires by 0.95 and 1.05).
The SRAM clock pins are taken early on purpose, so that the SRAM inputs meet hold at FF (see SRAM views). Their tree
is fed from the core_clk pin ahead of the register tree's root buffer and ends at 12 clock gates (ICGx8DC), one
beside each SRAM clock pin. Each gate passes an edge only in a cycle in which its port is accessed, or while scan_en
is high, and has its own delay stage where the lead needs it. From release 3.0 on the tree's buffers are SLVT (see
What release 3.0 changes for the chip). The tables are measured on sign-off's parasitics of run u2, and the last
column of the first gives the mean clock arrival among sign-off's own figures.

.. list-table:: Clock insertion at the registers, run u2
   :header-rows: 1

   * - Clock, sinks
     - Corner
     - Registers
     - Mean (ps)
     - Least (ps)
     - Greatest (ps)
     - Spread (ps)
     - Sign-off's mean (ps)
   * - core_clk registers
     - SS
     - 14039
     - 245.0
     - 232.0
     - 258.0
     - 26.0
     - 245.1
   * - core_clk registers
     - FF
     - 14039
     - 148.8
     - 139.3
     - 158.7
     - 19.3
     - 148.8
   * - axil_clk registers
     - SS
     - 99
     - 261.0
     - 258.1
     - 262.4
     - 4.3
     - 261.0
   * - axil_clk registers
     - FF
     - 99
     - 157.1
     - 155.6
     - 158.8
     - 3.3
     - 157.1

.. list-table:: Clock insertion at the SRAM clock pins (core_clk), run u2
   :header-rows: 1

   * - SRAM
     - Pin
     - SS (ps)
     - Ahead of core_clk's mean, SS (ps)
     - FF (ps)
     - Ahead of core_clk's mean, FF (ps)
   * - u_bins.u_half0.u_macro
     - clk
     - 170.0
     - 74.9
     - 106.3
     - 42.5
   * - u_bins.u_half1.u_macro
     - clk
     - 175.5
     - 69.5
     - 109.4
     - 39.5
   * - u_fft.u_stage1.gen_sram_line.u_delay.gen_128.u_regfile.u_macro
     - wclk
     - 170.4
     - 74.6
     - 106.6
     - 42.3
   * - u_fft.u_stage1.gen_sram_line.u_delay.gen_128.u_regfile.u_macro
     - rclk
     - 164.3
     - 80.7
     - 104.9
     - 44.0
   * - u_fft.u_stage2.gen_sram_line.u_delay.gen_64.u_regfile.u_macro
     - wclk
     - 167.5
     - 77.5
     - 104.6
     - 44.3
   * - u_fft.u_stage2.gen_sram_line.u_delay.gen_64.u_regfile.u_macro
     - rclk
     - 167.5
     - 77.5
     - 105.6
     - 43.2
   * - u_fft.u_stage3.gen_sram_line.u_delay.gen_64.u_regfile.u_macro
     - wclk
     - 163.5
     - 81.5
     - 104.3
     - 44.6
   * - u_fft.u_stage3.gen_sram_line.u_delay.gen_64.u_regfile.u_macro
     - rclk
     - 167.9
     - 77.1
     - 105.8
     - 43.0
   * - u_framer.g_antenna\[0\].u_buffer.u_macro
     - clk
     - 165.4
     - 79.6
     - 106.2
     - 42.7
   * - u_framer.g_antenna\[1\].u_buffer.u_macro
     - clk
     - 165.5
     - 79.5
     - 106.2
     - 42.6
   * - u_framer.g_antenna\[2\].u_buffer.u_macro
     - clk
     - 160.3
     - 84.7
     - 104.3
     - 44.6
   * - u_framer.g_antenna\[3\].u_buffer.u_macro
     - clk
     - 162.8
     - 82.2
     - 104.8
     - 44.1

The table measures each SRAM clock pin against the mean of all 14,039 core_clk registers, which it leads by 69.5 to
84.7 ps at SS and 39.5 to 44.6 ps at FF. The tolerance of 80 +/- 10 ps at SS applies instead to each pin's lead over
the registers that launch into its port, which the flow's clock report checks. On the final layout it gives 73.0 to
81.4 ps at SS and 40.9 to 46.3 ps at FF (run u1's layout, ``make clock-report``).

Skew between the two clock pins
-------------------------------

The crossings between the two clocks inside the block are closed as ordinary synchronous paths with the two edges
aligned at the pins, so any skew that your clock tree leaves between the two pins falls directly on those paths. Let
d be the arrival of axil_clk at its pin less the arrival of core_clk at its pin, at the same edge of the source. A
later axil_clk (d above 0) gives paths from core_clk to axil_clk d more setup slack and d less hold slack, and paths
from axil_clk to core_clk the reverse. With S and H the worst setup and hold slack of each direction over SS and FF,
the block works for

    -min(S\ :sub:`core to axil`, H\ :sub:`axil to core`) <= d <= min(H\ :sub:`core to axil`, S\ :sub:`axil to core`)

The slacks below are those of func mode on sign-off's parasitics, and they count the recovery and removal checks of
the reset paths between the domains with setup and hold. They already hold the block's own uncertainty (60 ps setup
and 10 ps hold across the domains) and the skew of its own trees, so d is what your tree may add on top, at every
corner.

.. list-table:: Slack of the crossings in func mode, run u2
   :header-rows: 1

   * - Paths
     - Check
     - SS slack (ps)
     - FF slack (ps)
     - Bound on d (ps)
   * - core_clk to axil_clk
     - setup
     - 390.3
     - 585.0
     - d >= -390.3
   * - core_clk to axil_clk
     - hold
     - 51.0
     - 20.7
     - d <= +20.7
   * - axil_clk to core_clk
     - setup
     - 136.2
     - 437.3
     - d <= +136.2
   * - axil_clk to core_clk
     - hold
     - 60.9
     - 26.9
     - d >= -26.9

For release 3.2 (run u2) this gives -26.9 ps <= d <= +20.7 ps: axil_clk may reach its pin at most 26.9 ps before
core_clk reaches its own, and at most 20.7 ps after. The hold paths at FF set both limits. Balance the two pins as
one tree, at every corner.


Resets
======

core_rst_n and axil_rst_n are active low. You can assert them at any time, asynchronously, and release them at any
time, because each is synchronized inside the block. Hold core_rst_n for at least 16 core_clk cycles and axil_rst_n
for at least 8 axil_clk cycles, which is 16 ns for either. Either reset may be used alone. A core reset alone clears
the datapath, contexts, loops and registers, and an axil reset alone clears only the AXI4-Lite engine. With
test_mode high the synchronizers are bypassed and the reset ports act directly. The resets have no port budget.

Every handshake output falls from registers after an assertion, as in release 1.1, so the views' arcs cover
everything that leaves the block. Release 1.0 had a path from each reset port to these outputs through no register;
its own notes give the delays.

.. list-table:: Handshake outputs at reset assertion
   :header-rows: 1

   * - Release
     - s_axis_tready, m_axis_tvalid, err_ready (core_rst_n)
     - s_axil_bvalid, s_axil_rvalid (axil_rst_n)
     - s_axil_awready, s_axil_wready, s_axil_arready
   * - 1.1
     - just after the second core_clk edge after the assertion
     - just after the second axil_clk edge after the assertion
     - axil_rst_n: just after the second axil_clk edge. core_rst_n: at the first axil_clk edge after the core domain's
       synchronized reset falls.
   * - 1.0
     - at the assertion, after the delay below
     - at the assertion, after the delay below
     - at the assertion of either reset, after the delay below

A transfer taken at an edge while a port was still high belongs to the traffic that the reset clears.


Port budgets
============

Each budget is counted from the clock edge as it arrives at the block's registers, at the mean insertion delay of the
clock (see Insertion delay), and not from the clock pin. The constraints take that reference from a register of the
built tree whose arrival is nearest the mean, at every corner.

* Outside, max is the part of the cycle that belongs to the chip. For an input it is the time after the edge by which
  your register and wires must have brought the signal to the block's pin. For an output it is the time that your
  wires and register need from the block's pin, setup included, before the next edge.
* Block is the rest of the period, which the block used for its own path between the pin and its register, with its
  uncertainty and setup or clock to output.
* Outside, min is the hold side. An input may change from that many picoseconds after the edge on, and the block's
  outputs change no earlier than that after the edge, so your registers must not need more hold than that.

As an example, the ingress takes 350 ps of the 900 ps cycle outside the block and leaves 550 ps to the block. Your
registers that exchange data with the block must therefore be clocked at the block's pin arrival plus the mean
insertion of the clock (in run u2, 245.0 ps at SS and 148.8 ps at FF for core_clk, 261.0 ps and 157.1 ps for
axil_clk), or the difference comes out of your part of the cycle. Every port is timed with a BUFx2_ASAP7_75t_L
driving it and 5 fF on each output. The scan ports are timed in shift mode at 100 MHz. scan_en and test_mode are held
constant in both modes, so they have no budget.

.. list-table:: Port budgets, as the block was closed (run u2)
   :header-rows: 1

   * - Interface
     - Direction (ports)
     - Clock (mode)
     - Period (ps)
     - Outside, max (ps)
     - Block (ps)
     - Outside, min (ps)
   * - Ingress (s_axis\_)
     - input (34)
     - core_clk (func)
     - 900
     - 350
     - 550
     - 0
   * - Ingress (s_axis\_)
     - output (1)
     - core_clk (func)
     - 900
     - 350
     - 550
     - 0
   * - Egress (m_axis\_)
     - input (1)
     - core_clk (func)
     - 900
     - 500
     - 400
     - 0
   * - Egress (m_axis\_)
     - output (41)
     - core_clk (func)
     - 900
     - 500
     - 400
     - 0
   * - Timing error (err\_)
     - input (25)
     - core_clk (func)
     - 900
     - 550
     - 350
     - 0
   * - Timing error (err\_)
     - output (1)
     - core_clk (func)
     - 900
     - 550
     - 350
     - 0
   * - Configuration (s_axil\_)
     - input (65)
     - axil_clk (func)
     - 1800
     - 900
     - 900
     - 0
   * - Configuration (s_axil\_)
     - output (41)
     - axil_clk (func)
     - 1800
     - 900
     - 900
     - 0
   * - Scan chain 0
     - input (1)
     - axil_clk (shift)
     - 10000
     - 300
     - 9700
     - 0
   * - Scan chain 0
     - output (1)
     - axil_clk (shift)
     - 10000
     - 300
     - 9700
     - 0
   * - Scan chains 1 to 15
     - input (15)
     - core_clk (shift)
     - 10000
     - 300
     - 9700
     - 0
   * - Scan chains 1 to 15
     - output (15)
     - core_clk (shift)
     - 10000
     - 300
     - 9700
     - 0

The AXI4-Lite and error ports are registered at their pins, so the block's part of those budgets is mostly wire.


Outline, notch and pins
=======================

The die is an L in the database, with the notch cut from the north-east corner of its bounding box. The LEF abstract
carries only the bounding box, so a tool that reads the abstract sees a rectangle. The abstract has no pin or
obstruction inside the notch, and the notch holds no cells, wires or obstructions of the block. It is meant for the
final decimator, which abuts the notch's inner vertical edge where the ingress pins are. Check that your placer treats
the notch as free, since a bounding-box abstract would block it. The block has no pins on the notch's horizontal edge.

.. list-table:: Outline, database and LEF abstract (run u2)
   :header-rows: 1

   * - Item
     - Database
     - LEF abstract
   * - Die (bounding box)
     - 213.030 x 142.020 um
     - SIZE 213.03 BY 142.02
   * - Origin
     - (0.000, 0.000)
     - FOREIGN at (0, 0), no ORIGIN, so (0, 0)
   * - Outline
     - L with vertices (0.000, 0.000) (0.000, 142.020) (138.456, 142.020) (138.456, 71.010) (213.030, 71.010) (213.030, 0.000)
     - not carried, the abstract is a box
   * - Notch's inner corner
     - (138.456, 71.010)
     - no shape east of x = 138.456 above y = 71.010
   * - Notch
     - (138.456, 71.010) to (213.030, 142.020), 74.574 x 71.010 um
     - 0 of 40572 pins and obstructions inside

The abstract holds 40,572 pins and obstructions, none of them in the notch. Release 2.2's outline is compared with
this one in What release 3.0 changes for the chip.

.. list-table:: Pins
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

The block routes signals on M1 to M7 and its power mesh on M8 and M9, so no chip signal can cross it.


Supply
======

The supply pins are the block's M9 straps, which the database holds as special wires with a die pin on each. They run
north. West of the notch they span the die, and under the notch they end below its floor. Connect your grid to them
along their length.

.. list-table:: Supply straps on M9, from the database (run u2)
   :header-rows: 1

   * - Net
     - Layer
     - Width (um)
     - Pitch (um)
     - Count
     - First centre, x (um)
     - Extent (um)
     - Die pins on M9
   * - VDD
     - M9
     - 1.600
     - 10.800
     - 19
     - 9.180
     - 7 from y = 1.071 to 70.010, 12 from y = 1.071 to 140.949
     - 19, 19 on the straps
   * - VSS
     - M9
     - 1.600
     - 10.800
     - 20
     - 6.480
     - 7 from y = 1.071 to 70.010, 13 from y = 1.071 to 140.949
     - 20, 20 on the straps

Sign-off analyses the static IR drop from those pins inward at the workload's power (see Power) and at 0.70 V, the
supply of the typical corner. The limit is 3% per rail. If your chip allows 3% from its bumps to any cell, the part
left to your grid from the bumps to the block's pins is the difference below. In run u2 the IR drop figure
(ir_drop_pct, the worse rail, VDD) is 0.97% (6.78 mV) at 88.68 mW, so 2.03% of the supply, 68% of the budget, is left
to your grid.

.. list-table:: Static IR drop, run u2, at 0.70 V
   :header-rows: 1

   * - Net
     - Drop (mV)
     - Drop
     - Limit
     - Left to the chip's grid
   * - VDD
     - 6.78
     - 0.97%
     - 3%
     - 2.03% (14.2 mV)
   * - VSS
     - 6.52
     - 0.93%
     - 3%
     - 2.07% (14.5 mV)


Power
=====

Sign-off's power check runs the sustained workload on the final netlist with sign-off's parasitics at the typical
corner. The table groups its figures for release 3.2.

.. list-table:: Power on the workload, run u2
   :header-rows: 1

   * - Group
     - Sign-off figure
     - Power (mW)
     - Share
   * - SRAMs
     - ``macro_power_mw``
     - 51.20
     - 57.7%
   * - Clock tree
     - ``clock_power_mw``
     - 6.72
     - 7.6%
   * - Registers
     - ``sequential_power_mw``
     - 17.90
     - 20.2%
   * - Other logic
     - ``combinational_power_mw``
     - 12.86
     - 14.5%
   * - Total
     - ``power_mw``
     - 88.68
     - 100%

Both analyses count each SRAM at its Liberty power on the workload plus 4 mW. The SRAM views carry internal and
leakage power, which the power analysis uses (15.20 mW for the nine SRAMs in run u2). The limits give 4 mW per SRAM
(macro_mw in the [power] table), and sign-off adds that figure to each SRAM instance, so macro_power_mw is 15.20 + 9 x 4
= 51.20 mW and power_mw includes it. The static IR analysis runs at that same total, so it also counts each SRAM at
its Liberty power plus 4 mW, not at 4 mW alone. These lines of sign-off's run show it, for the first bin-buffer SRAM
and both rails (power in watts):

::

    power/instances.tsv:  u_bins.u_half0.u_macro  fakeram_256x64  0.0015246754046529531  3.857020601572003e-6
                          0.00012889999197795987  0.0016574324108660221
    ir/VDD.tcl:           "u_bins.u_half0.u_macro" "0.005657432410866022"
    ir/VDD.log:           Total power      : 8.87e-02 W
    ir/VDD.log:           Supply voltage   : 7.00e-01 V
    ir/VDD.log:           Percentage drop  : 0.97 %
    ir/VSS.log:           Total power      : 8.87e-02 W
    ir/VSS.log:           Percentage drop  : 0.93 %

``make power-table`` splits the power check's instance table by cell class. The table compares release 3.2 with
release 2.0, the last release without SRAM clock gates:

.. list-table:: Power by class on the workload
   :header-rows: 1

   * - Class
     - 2.0, run w0 (mW)
     - 3.2, run u2 (mW)
   * - SRAM clock pins
     - 36.00
     - 13.99
   * - Other SRAM power, mostly the 4 mW per SRAM
     - 36.05
     - 36.05
   * - Scan flops
     - 17.98
     - 17.86
   * - Clock gates
     - 0.34
     - 0.40
   * - Clock buffers and inverters
     - 6.99
     - 6.22
   * - Other logic
     - 12.35
     - 12.84
   * - Leakage
     - 1.31
     - 1.32
   * - Total
     - 111.01
     - 88.68

Run w0 reads the power check of release 2.0's layout, that of run g4. Against release 2.0, release 3.2 draws
22.33 mW less. Of that, 22.01 mW is saved in the SRAM clock pins and 0.77 mW in the clock buffers and inverters, and
no other class moves by more than 0.49 mW. With its 4 mW, each bin-buffer half takes 5.66 mW, each FFT register file
7.15 to 7.16 mW and each framer SRAM 4.60 to 4.61 mW, against 7.13, 10.14 to 10.15 and 7.13 mW in release 2.0.
The workload sends no error words, so it never clocks the timing loops' gated update stages. With error words
arriving, those stages draw a little more.

The SRAM saving (36.00 to 13.99 mW in the SRAM clock pins) rests on the kit's abstract SRAM views. They charge
1.345 pJ on every edge of a clock pin whether or not the SRAM is selected, so release 2.0's ungated pins paid for every
core_clk edge. Compiled memories draw less clock power while deselected, so on them the saving would be smaller.

The activity comes from simulation without cell delays, so glitches are not counted, and the SRAM views are
abstract. Every power and IR figure here is therefore an estimate.


SRAM views
==========

The nine SRAMs are the ASAP7 kit's abstract memories, whose Liberty views are typical only. What follows from that:

* The block's SS and FF Liberty carry the same SRAM timing at both corners, with a 10% derate on the SRAM views'
  delays (0.90 early, 1.10 late) and on their setup and hold checks (1.10), which the constraints set on the three
  SRAM cells in every mode.
* The SRAMs' 50 ps input hold, 55 ps with the derate, applies at FF as well, which is why each SRAM clock pin leads
  the registers that launch into its port by 80 +/- 10 ps at SS (73.0 to 81.4 ps at SS and 40.9 to 46.3 ps at FF on
  run u1's layout, see Insertion delay). With the derate the worst SRAM input has +15.2 ps of hold slack at FF and
  +266.2 ps of setup slack at SS (``make sram-checks`` on sign-off's parasitics of run u2).
* The views' power is that of the typical corner, and sign-off adds 4 mW to each SRAM (see Power).
* Every figure that rests on these views is an estimate. When real memory views replace them, the SRAM clock offset
  and the SRAM paths must be timed again. With real memories the saving of the SRAM clock gates and the lead must be
  derived again as well.


Hand-off views
==============

``make views`` writes the views of the final layout, after the timing ECO, to build/flow/views. The parasitics are
extracted first, by OpenROAD from the final DEF, in the same way as sign-off extracts them. Each mode and each corner is
then written in a session of the layout tool of its own, so that no view takes the delays of the other corner.

.. list-table:: Hand-off views in build/flow/views
   :header-rows: 1

   * - File
     - Written by
     - Contents
   * - kura_fcrx.gds
     - ECO
     - The merged layout with the kit's cell layouts. The SRAMs are empty cells, because the kit has no layout for
       them.
   * - kura_fcrx.lef
     - func session, then the outline step
     - The abstract: bounding box, pins and obstructions. The obstructions that the abstract writer puts outside the
       L are cut, so the notch is free.
   * - kura_fcrx.v
     - func session
     - The Verilog netlist with its scan chains, without tap, filler and decap cells
   * - kura_fcrx_ss.lib, kura_fcrx_ff.lib
     - ss and ff sessions
     - Timing model at the pins in func mode. Each session loads only the Liberty views of its corner (the SRAMs'
       typical views at both).
   * - kura_fcrx_ss.spef, kura_fcrx_ff.spef
     - parasitics session
     - Parasitics from OpenROAD's extraction with the kit's rules and via resistances, equal to sign-off's. The kit
       has one set of extraction rules, so both corners share the wires.
   * - kura_fcrx_func.sdc, kura_fcrx_shift.sdc
     - func and shift sessions
     - The constraints of each mode as the block was closed, without set_driving_cell
   * - kura_fcrx_slices.tsv
     - slice report
     - Displacement of each register slice from its scripted site (unit, register, slice type, bits, worst and mean
       in um)
   * - manifest.tsv
     - views manifest
     - Every file above with the stage that wrote it, its size in bytes and its SHA-256

The constraints carry no driving cell because the model writer counts the input driver into every arc of the model.
Set your own driver when you time the block. The block was closed with a BUFx2_ASAP7_75t_L on every input (see Port
budgets). Check the files that you receive against manifest.tsv.

``make views-readback`` reads the views back in fresh sessions. It checks that every view is present, that neither
SDC holds a driving cell and that each model was written from its own corner alone, and it compares the two SPEF files
net by net. It places the abstract with both models in an empty die, and it times the netlist in each mode at each
corner three times, always with the BUFx2_ASAP7_75t_L driver that sign-off puts on every input, and compares each
worst slack with sign-off's:

(a) on sign-off's parasitics, which tests the netlist and the constraints,
(b) on the views' SPEF, which sign-off's extraction also writes, so this checks the file as written,
(c) on the layout tool's own extraction of the final layout, which is independent of sign-off's extraction, so
    this checks the wires of the views' SPEF against a second extractor.

The results go to readback.txt in the same folder.

The tolerances come from the specification's clock uncertainty, which is set aside for what the block's timing
does not model. A chip that times the block from its views may lose at most half of it to the views' error, so that
the other half stays for jitter and the chip's own tree. Each check is held to half the smallest uncertainty of its
kind over the two clocks: 5 ps for hold (10 ps) and 15 ps for setup (30 ps on core_clk), in (b) and in (c). On
sign-off's own parasitics (a) nothing differs but the port budgets' reference register, so every check there is held
to 5 ps. The readback reads the uncertainties from the limits file and derives the tolerances as it runs. The views'
constraints name the register nearest the mean clock arrival on the views' parasitics as the port budgets' reference,
at SS. Chosen on unextracted wires, the first views of release 2.0 named one whose clock sign-off's extraction put
5.1 ps off the mean.

The readback of release 3.2's views (run u5, against sign-off runs u2 and u3) passed every check for both products, 24
comparisons each. The largest differences from sign-off are -1.74 ps for kura_fcrx and +1.23 ps for the derivative in
(a) and (b), both setup at FF in shift mode, and -9.39 ps and -5.18 ps in (c), setup at SS in shift mode. The readback
of release 3.0's views (run v4, against sign-off run z4) passed every check: 8 timing checks (func and shift, SS and
FF, setup and hold), each compared three ways. The largest differences from sign-off are -0.84 ps in (a) and in (b)
(setup at FF, in func and shift mode alike, since the views choose the port budgets' reference register at SS and
sign-off at each corner) and -7.09 ps in (c) (shift mode, setup at SS). The layout tool's own extraction reads 10.6%
more wire capacitance than sign-off's, as run v2 found on release 2.1, where the same comparison read 12.54 ps below
sign-off. The views' SPEF is sign-off's extraction, so (b) repeats (a) and checks the file as written, and (c) is the
independent comparison.

Scan has 16 chains. Chain 0 holds the axil_clk flops and chains 1 to 15 hold the core_clk flops. For shift, set
scan_en and test_mode high and run both clocks at 100 MHz.

Timing in shift mode
--------------------

The kit's clock-gate Liberty (the ICG cells in the SEQ libraries) gives the CLK to GCLK arc the condition
``(ENA) + (!ENA * SE)``. Once scan_en is held at 1 by case analysis, as the shift constraints hold it, OpenSTA passes
no clock through a gate. Every register behind a clock gate then goes untimed in shift mode, the reference registers
of the port budgets among them, and so do the SRAM clock pins behind their gates. The readback times with run-time
copies of the SEQ libraries from which that condition is taken out, and nothing else is changed. Do the same when you time the block in shift mode, for example

::

    sed 's/when : "(ENA) + (!ENA \* SE)";//' $PLATFORM_DIR/lib/NLDM/$lib > copies/$lib

for each SEQ library that you read, or time shift mode some other way.


Software bring-up
=================

After both resets, configure the block in this order:

1. Read ID (0x46435258) and CONFIG, which gives NUM_CONTEXTS.
2. Write LOOP_GAIN if you want other shifts than kp_shift = 4 and ki_shift = 8.
3. Write all 32 weights of every window shape that a context will use. The window table has no reset. Before each
   WINDOW write, wait until STATUS.WINDOW_PENDING is 0, because a write made while it is set is refused with SLVERR.
4. Write CONTEXT_SHADOW[c] for each context (enable, size32, shape, user, first_bin). Give every enabled context a
   user below NUM_CONTEXTS, and check that BIN_TOTAL is 512 or less. Give a 16-bin subband (size32 = 0) only to a
   user whose delay is between -2048 and +300, as LOOP_DELAY[u] reads it (1/64 sample per unit, so -32 to +4.7
   samples).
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

Users on 16-bin subbands
------------------------

No 16-bin window meets the limit on wrapped energy above a delay of +300 (see the Arithmetic chapter, section Window
shapes). The timing loop moves a user's delay on its own, so software must follow every user that has a 16-bin
subband:

1. Read LOOP_DELAY[u] of each such user at a regular interval.
2. Before the delay leaves the range -2048 to +300, move the user to a 32-bin subband. Write its contexts with
   size32 = 1 and a first_bin for 32 bins, keep BIN_TOTAL at 512 or less, and commit as above. The new contexts take
   effect at the start of a block, so move the user early enough that the delay cannot pass +300 between your read
   and that block.
3. Do not write LOOP_DELAY[u] for the move, because a write restarts the loop. The user keeps its delay and its loop
   state across the commit.

The delay saturates at -2048, so in practice only the upper end can be left. A user can return to a 16-bin subband
once its delay is back within the range.
