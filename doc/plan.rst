===========
Design plan
===========

kura-fcrx is the fast-convolution filtered-OFDM uplink receiver for one 100 MHz carrier received on four antennas.
Each antenna is sampled at 122.88 Msps, so the block takes 491.52 Msps in total on one interleaved ingress stream.
It cuts every antenna's samples into overlapping 512-sample blocks, transforms each block with a 512-point FFT, and
then, for every configured subband, takes 16 or 32 bins, weights them with a window, turns them by the user's delay
and returns them to the time domain with a short IFFT. The kept time samples leave on the egress stream, labelled with
antenna and context. A second-order timing loop per user takes error words from the downstream channel estimator and
sets the delay that the rotator applies.

The block is hardened in ASAP7 as one flat macro at 1.0 GHz with about 58,000 placed cells (the first plan said
53,000, see Sizing) and nine SRAMs. A faster grade closes at 1.11 GHz (see Speed grade of 900 ps), and release 3.0
fits that grade into a smaller outline (see Area recovery of the 900 ps grade). The radio-unit SoC carries 16 copies.
Bit-exact rules for every rounding, scaling and saturation point are in the Arithmetic chapter. Ports and registers
are in the Interface chapter.


Units and pipeline
==================

Data passes through the units below in order, one complex sample (16-bit I and Q) per cycle. The cell figures are the
plan's estimate and add up to 53,000.

.. list-table::
   :header-rows: 1
   :widths: 14 50 22 14

   * - Unit
     - Function
     - Memories
     - Cells (estimate)
   * - framer
     - Ingress, one circular 512-sample buffer per antenna, staggered block grids, block scheduling
     - 4 x fakeram_256x64
     - 2,000
   * - long FFT
     - 512 points, radix-2\ :sup:`2` single-path delay feedback, natural order in, bit-reversed order out
     - fakeregfile_128x64, 2 x fakeregfile_64x64
     - 19,000
   * - bin buffer
     - Ping-pong store of two blocks of 512 bins
     - 2 x fakeram_256x64
     - 500
   * - extractor
     - Context sequencing, bin addressing, 12-bit window multiply
     -
     - 3,000
   * - rotator
     - Per-bin phase ramp, block phase, twiddle generation, complex multiply
     -
     - 6,000
   * - short IFFT
     - 32 points, 16-point mode at equal latency, output reorder
     -
     - 9,000
   * - egress
     - Quarter drop, skid buffer, stall, AXI4-Stream master
     -
     - 1,000
   * - timing loops
     - One loop per user, one shared update pipeline with forwarding
     -
     - 3,000
   * - registers
     - AXI4-Lite engine on axil_clk, register file, contexts and window table on core_clk
     -
     - 4,500
   * - clock and test
     - Clock gates, reset synchronizers, clock trees, hold buffers for scan shift and the SRAM inputs
     -
     - 5,000

The framer streams a block into the FFT at one sample per cycle. The FFT writes its bins into one half of the bin
buffer while the extractor reads the previous block from the other half. For each enabled context, in ascending
order, the extractor reads 16 or 32 consecutive bins (wrapping at bin 511) and weights them. The rotator multiplies
bin l by a phase that grows linearly with the signed bin index. The ramp combines the user's delay, a fixed bulk
delay of 64 samples that centres the window's two-sided response inside the dropped quarter, and the block phase
taken from the block's absolute start sample. The short IFFT returns the subband to time, and the egress keeps the
last three quarters (24 or 12 samples).

The contexts are read once per subband start into a context record that travels with the data. The window
multiplier, rotator and IFFT use that record, never the register file. Subbands of 16 and 32 bins can follow each
other with no gap, because the short IFFT has one latency for both sizes.

Every 32-bit complex pipeline register of the FFT, window, rotator and IFFT is named ``pipe_<what>``. These registers
are placed as slices (see Placement of the datapath).


Memories
========

The nine SRAMs are the ASAP7 kit's abstract memories. Each is reached only through its wrapper.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 46

   * - Macro
     - Count
     - Unit
     - Contents
   * - fakeram_256x64 (single port)
     - 4
     - framer
     - Antenna a's last 512 samples. Sample n is in word (n mod 512) >> 1, even samples in bits 31:0, odd samples in bits 63:32.
   * - fakeregfile_128x64 (two port)
     - 1
     - long FFT
     - The 256-sample delay line of stage 1
   * - fakeregfile_64x64 (two port)
     - 2
     - long FFT
     - The 128-sample and 64-sample delay lines of stages 2 and 3
   * - fakeram_256x64 (single port)
     - 2
     - bin buffer
     - One block each. Word k holds bin k in bits 31:0 and bin k+256 in bits 63:32.

Framer buffers
--------------

Each framer SRAM has one port, shared by the ingress writes and the block read. A 64-bit word holds two samples and
the memory has no write mask, so the framer gathers an even and an odd sample of one antenna in a register and
writes the pair as one word. Antenna a's beats arrive at most once every four cycles, so a write is due at most once
every eight cycles.

A block read takes one word in every second cycle in which the FFT advances, and the other cycles are write slots. A
completed pair is written in the next write slot, so it waits at most one cycle and the ingress never waits for the
port. A read and a write never meet in one cycle. When no block is being read, and during a stall, when the block
read holds with its port disabled, every cycle is a write slot.

A write must never replace a sample that a block still needs. The block read runs at one sample per cycle and the
writes of that antenna at one sample per four cycles at most, so once a block read has started it stays ahead of the
writes. Before it starts, the antenna's next pair would land on the block's first word. The framer therefore drops
s_axis_tready when the next write of any antenna would overwrite a word that its waiting or running block has not
read yet.

FFT delay lines
---------------

Stages 1 to 3 of the long FFT keep their delay lines of 256, 128 and 64 samples in the three two-port SRAMs, and
stages 4 to 9 keep theirs in flops. Each line is a circular buffer. In every cycle in which the FFT advances, the line
reads the word that leaves it one cycle before that word's address is written with the word that enters, so the read
and write ports never address one word in the same cycle. The project's simulation models of the two-port SRAMs flag
a read and a write of one address in one cycle. Each SRAM read reaches its butterfly register in the same cycle, and
the butterfly registers of stages 1 to 3 are placed at their SRAM's pins.

Bin buffer
----------

The FFT leaves its output in bit-reversed order. Positions 2m and 2m+1 hold bins bitrev8(m) and bitrev8(m)+256 and
leave in consecutive cycles. The bin buffer gathers the pair and writes word bitrev8(m) of the half being filled, one
write every second cycle. Pairing bin k with bin k+256 is what lets a whole word be written at once, because the
memory has no write mask. The extractor reads bin k from word k mod 256 and picks the half of the word by bit 8 of
k.

Let block n's last write land in cycle t. Extraction of block n starts in cycle t+1 and reads at most 512 bins, one
per cycle, so it ends by cycle t+512. Block n+1 fills the other half in the meantime. Block n+2, which fills block n's
half again, cannot write before cycle t+514, because its first word needs two FFT outputs after block n+1's 512. Each
single-port SRAM therefore sees either writes or reads in a block slot, never a read and a write in one cycle, and
the extractor is free for block n+1 when that block's extraction starts.


Blocks and throughput
=====================

Block grid
----------

Ingress beats carry antennas 0, 1, 2 and 3 in turn, with s_axis_tlast on antenna 3. After a core reset the framer
discards beats up to and including the first one with s_axis_tlast, and the next beat is antenna 0, sample 0.
Antenna a's sample n is therefore beat 4n + a.

Antenna a's block j covers samples S to S+511 with S = 96a - 128 + 384j. Blocks advance by 384 samples and overlap
by 128. A sample with a negative number reads as zero, so the first block of each antenna after a reset contains no
samples from before it. A block is ready when its last sample has been accepted, and blocks enter the FFT in the
order (j, a), that is (0,0), (0,1), (0,2), (0,3), (1,0) and so on.

.. list-table:: First blocks after a core reset
   :header-rows: 1

   * - Antenna
     - First block covers
     - Zero samples
     - Ready at beat
   * - 0
     - -128 to 383
     - 128
     - 1,532
   * - 1
     - -32 to 479
     - 32
     - 1,917
   * - 2
     - 64 to 575
     - 0
     - 2,302
   * - 3
     - 160 to 671
     - 0
     - 2,687

The start sample S of each block also sets the rotator's block phase (the Arithmetic chapter gives the formula), so
every antenna's output is one continuous series on a common time grid. Antenna a's egress chunks start 6a output
samples later than antenna 0's for 32-bin subbands and 3a samples later for 16-bin subbands, since 96 input samples
are 6 or 3 output samples at those decimations.

Capacity
--------

The FFT takes a block every 512 cycles, and each block advances one antenna by 384 samples. At the products' 0.9 ns
core_clk that gives 384 / (512 x 0.9 ns) = 833 Msps of capacity against the product's 4 x 122.88 = 491.52 Msps, a
margin of 70%.

Each antenna's SRAM holds exactly one block, so a block that waits for the FFT stops the interleaved ingress about
eight beats after it is ready. With unstaggered grids all four antennas would be ready within four beats of each other
and three of them would wait, which limits throughput to 500 Msps. The 96-sample stagger puts the ready points 385 or
381 beats apart, 384 on average, so at most one block is ready at a time.

.. list-table::
   :header-rows: 1

   * - Ingress
     - Beats between blocks
     - Cycles between blocks
     - FFT busy
     - Ingress waits
   * - Product rate (44.24% of cycles)
     - 384
     - 868.1
     - 59%
     - never
   * - Saturated
     - 384
     - 512
     - 100%
     - yes, down to 0.75 beats per cycle

At the product rate the previous block's read ended about 350 cycles earlier when the next block is ready, so the
FFT is always free and s_axis_tready stays high after start-up. Under saturated ingress the FFT runs back to back,
and the framer holds the ingress to 384 beats per 512 cycles, 833 Msps at 0.9 ns.

The extractor has the same 512-cycle slot. It reads at most 512 bins per block, one per cycle, with no idle cycle
between subbands, so 16 contexts of 32 bins fill the slot exactly. A commit whose enabled contexts add up to more than
512 bins is refused (see the Interface chapter).

The sustained workload measures this. It holds ingress valid and egress ready high with 16 contexts of 32 bins and
prints ``FIGURE msps X``, with X = 1000 x 384 x N / C, where C is the number of cycles between the first egress beat of
one block and the first egress beat of the block N later, for N of at least 16 blocks in steady state. X is exactly
750.0 when no block loses a cycle.

Stall
-----

Egress back-pressure stops the whole datapath at once. The egress drives a registered ``run`` signal. While run is
low, every unit from the framer's block read through the IFFT output holds its state through the enables of its clock
gates and SRAM ports, and it resumes exactly where it stopped when run returns high. The egress lowers run when the
free space in its skid buffer falls to the number of beats that can still reach it before the freeze takes hold, so
the skid buffer covers the stall's own latency and no sample is lost or repeated.

Ingress writes into the framer continue during a stall, until an antenna's buffer is full in the sense given under
Framer buffers. The timing loops and registers never stall, and STATUS.STALLED shows run low.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock (port and SDC name)
     - func period
     - shift period
     - Setup uncertainty
     - Hold uncertainty
   * - core_clk
     - 0.900 ns
     - 10.0 ns
     - 30 ps
     - 10 ps
   * - axil_clk
     - 1.800 ns
     - 10.0 ns
     - 60 ps
     - 10 ps

axil_clk comes from the same source as core_clk, and each of its rising edges falls on a rising edge of core_clk.
The two clocks are timed together, with no clock groups, and the crossings between them are ordinary synchronous
paths. A request passes from the AXI4-Lite engine to the register file as a toggle, and the answer returns as a
toggle, so a core_clk flop never acts twice on one axil_clk pulse. Each clock keeps its functional uncertainty in
shift mode. Setup closes at the SS corner (0.63 V, 100 C) and hold at every corner, FF included.

Each mode holds scan_en constant, and the tester changes it only between shift cycles, so the layout's own
constraints bound its paths by the shift period less its input budget (9.7 ns), not by the functional period; its
repeater tree is then built for slew and load.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay
   * - Ingress (s_axis\_)
     - core_clk
     - 350 ps, because the decimator abuts the notch edge
   * - Egress (m_axis\_)
     - core_clk
     - 500 ps
   * - Timing error (err\_)
     - core_clk
     - 550 ps, because the estimator sits across the die
   * - Configuration (s_axil\_)
     - axil_clk
     - 900 ps

Every port is driven by a BUFx2_ASAP7_75t_L and loaded with 5 fF in the constraints. The AXI4-Lite and error ports
are registered at their pins, so the 900 ps and 550 ps budgets leave 900 ps and 350 ps, less uncertainty and setup,
for the wire between the pin and its register.


Resets
======

core_rst_n and axil_rst_n are active low and asserted asynchronously. Each domain has its own reset synchronizer,
behind a wrapper, with two outputs:

* rst_n_async, the output of a two-flop synchronizer that is cleared asynchronously. It falls at once and rises two
  edges after the port is released. The block leaves it unconnected.
* rst_n_sync, which is the synchronizer's output delayed by two more plain flops. Every control flop of the domain is
  reset from it, synchronously except for the three AXI4-Lite ready flops. A reset asserted between edges A0 and A1
  of the domain's clock makes rst_n_sync fall just after A2, and the ready outputs, m_axis_tvalid and the two
  AXI4-Lite response valids, gated by it, fall with it (see the Interface chapter, Resets at the ports). The
  AXI4-Lite readies are three flops that the AXI4-Lite domain's rst_n_sync clears asynchronously, timed by recovery
  and removal checks, and that a core reset lowers through core_in_reset at the first axil_clk edge after the core
  domain's rst_n_sync falls. The protocol engine takes its beats from the same flops, so the engine and the master
  always agree on a handshake. These three flops have no scan twin and stay out of the chains. Data-path flops have
  no reset.

The two extra flops make the assertion reach the logic on a clock edge. Without them an asynchronous fall could
reach the D inputs of some flops of the protocol engine in time for an edge and miss others, and the other domain,
which samples those flops as synchronous paths, could act on a half-cleared request. The ASAP7 scan flop has no reset
pin, which is why the logic is reset synchronously.

A flop behind a clock gate is reset only while its gate is enabled, so every clock gate of a control bank is enabled
while rst_n_sync is low.

Minimum lengths
---------------

A reset must stay asserted until the synchronous reset has acted on every control flop and the other domain has
seen it. The table counts edges of the domain's own clock from the assertion.

.. list-table::
   :header-rows: 1

   * - Step
     - core_rst_n (core_clk edges)
     - axil_rst_n (axil_clk edges)
   * - rst_n_async to rst_n_sync
     - 2
     - 2
   * - Synchronous clear of every control flop, gated banks included
     - 1
     - 1
   * - Reset state seen at an edge of the other domain
     - 2 (one axil_clk edge)
     - 1
   * - Needed
     - 5
     - 4
   * - Minimum length
     - 16
     - 8

Both minimums are 16 ns, so one pulse of that length serves both resets, with 11 and 4 edges of margin over the
need. Both clocks must run during a reset. After the port is released, rst_n_sync rises on the fourth edge, and a port
takes transfers again once the logic behind it is out of reset.

Reset of one domain alone
-------------------------

A core reset alone clears the datapath, the framer's alignment, the shadow and active contexts, the loop states and
every register of the core domain. The window table has no reset and keeps its contents. During the core reset the
AXI4-Lite engine keeps its ready outputs low and answers a request that it had already passed to the core domain
with SLVERR. After the reset the framer realigns to the first s_axis_tlast.

An axil reset alone clears the AXI4-Lite protocol engine only. The core domain keeps running with its registers,
contexts and loops unchanged. It never acts on a request toggle changed by that reset, so the reset starts no
register access. A request that the core domain had taken before the reset completes there, and its response is
lost with the engine's state.


Modes and test
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - core_clk 0.9 ns (1.11 GHz), axil_clk 1.8 ns (556 MHz)
   * - shift
     - 1
     - 1
     - both 100 MHz

Scan is full. There are 16 chains on scan_in[15:0] and scan_out[15:0], and no chain mixes the two clocks. The
axil_clk flops form chain 0, and the core_clk flops are spread evenly over chains 1 to 15. The first layout has
12,814 scan flops, 97 of them on axil_clk before the three AXI4-Lite ready flops left the chains, so a core chain holds 847 or 848 flops. No chain ends on the first stage of a synchronizer. The chains are stitched by
location after the first global placement, and scan_en is buffered as a tree. In test_mode the reset synchronizers
are bypassed, so that the reset ports control their domains directly.

Clock gating is used throughout. Every register bank with a valid or an enable is clocked through the clock-gate
wrapper (an ICGx2_ASAP7_75t_L), whose test enable is scan_en, so every gate is open during shift.


Floorplan
=========

Outline
-------

The outline is an L with a 1.5:1 bounding box. Its north-east notch, 35% of the width by 50% of the height, belongs
to the carrier's final decimator. The L keeps 1 - 0.35 x 0.5 = 82.5% of the bounding box, and the core L is the L
inset by 1.08 um (four rows) on every edge. Utilization counts standard cells, with every flop counted as its scan
twin, and macros over the core L.

The die area limit sets the outline. The compact grade allows at most 30,400 um\ :sup:`2` of bounding box
(die_area_um2), and ``make outline`` (flow/size_outline.tcl) takes the largest 1.5:1 box within that limit at whole
rows and sites, with an even number of rows so that the notch's lower edge falls on a row boundary. From release
3.0's first synthesis it gives the outline below, which the flow reads from flow/settings/outline.tcl.

.. list-table:: Outline of release 3.0 (make outline)
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, flops counted as scan flops
     - 57,000 cells (14,131 flops), 9,666.7 um\ :sup:`2`
   * - Macros
     - 9, 4,962.5 um\ :sup:`2`
   * - Cells and macros
     - 14,629.2 um\ :sup:`2`
   * - Die, width x height
     - 213.030 x 142.020 um, 30,254.5 um\ :sup:`2` (518 rows, 3,905 sites)
   * - Notch, from its inner corner to the north-east corner
     - (138.456, 71.010) to (213.030, 142.020) um, 74.574 x 71.010 um
   * - Core L
     - 24,196.8 um\ :sup:`2`
   * - Starting utilization of the core L
     - 60.46%

The floorplan check holds the synthesized cells and macros to an area ceiling of 62% of the core L
(15,002 um\ :sup:`2`), and the placed cells and macros to a window of 59.5% to 68.5% of it, one point below the
outline step's target of 60.5% and eight points above it for the cells that the layout adds. The check also holds the
die's bounding box to die_area_um2. The outline step's target, the check's ceiling and window and the README changed
together in one commit (finding A4).

The derivative kura_fcrx_c32 keeps this outline, so its 32 contexts start fuller: 10,690 um\ :sup:`2` of cells and
the same macros take 64.69% of the core L. Its floorplan check, in flow/settings/c32/floorplan.tcl, holds the
synthesized cells and macros to 66% of the core L (15,970 um\ :sup:`2`) and the placed ones to a window of 63.7% to
72.7%.

Releases 1.0 to 2.2 were sized instead at the requirements' starting utilization of 54%. The plan's estimate of
7,500 um\ :sup:`2` of cells gave 204.8 x 136.6 um, release 1.0's first synthesis (52,581 cells, 8,858 um\ :sup:`2`)
gave 218.7 x 145.8 um at 54.1%, and the 900 ps grade gave 225.18 x 150.12 um (33,804 um\ :sup:`2`) at 54.16% (see
Speed grade of 900 ps). That rule can't hold within 30,400 um\ :sup:`2`: the grade's 14,665.6 um\ :sup:`2` of
cells and macros at 54% need a core L of 27,159 um\ :sup:`2`, about 33,900 um\ :sup:`2` of die.

Macros
------

The datapath follows the L. Every SRAM stands in R0 or MY, so that its M4 pins stay horizontal on a vertical edge,
and every SRAM is flush with the core edge or has at least 14 um of rows beside it, because narrower rows get no tap
cells. Every SRAM has a 2 um halo, so a channel of 14 um of rows between two SRAMs is 18 um wide.

* The four framer SRAMs stand along the north edge of the top arm, next to the ingress pins, as two mirrored pairs
  (MY and R0) whose pins face a channel between them. The pairs stand back to back, so the row takes
  4 x 16.72 + 2 x 18 = 102.9 um, each channel being 14 um of rows and two 2 um halos. The row sits flush with the
  notch's inner edge. The 27.0 um of rows between its halo and the top of the foot carry the ingress pins and the
  block read.
* The long FFT turns the notch's corner into the foot under the notch. Its three two-port SRAMs hang from the notch's
  lower edge in stage order from the corner eastward, the last against the east edge, with their pins facing west to
  the butterflies of stages 1 to 3.
* The two bin-buffer SRAMs stand on the south edge of the bottom arm as a mirrored pair, 18 um west of the foot.
* The extractor, rotator and short IFFT run west along the bottom arm, and the egress sits at the west edge.
* The register file, contexts and timing loops stand at the west end of the bottom arm and in the rows under the
  framer row, next to the extractor, rotator and IFFT that they feed.

The top arm keeps 33.4 um west of the framer row in release 3.0, 31.4 um of rows outside the halo, against 41.3 um in
release 2.2. The floorplan check reports 31.42 um at the first placement (run y1) and 31.37 um in run y6, where the
pin-column rule below has moved the row's three western SRAMs 0.032 to 0.048 um west. The register file, contexts and loops are
about 2,070 um\ :sup:`2` of cells with 3,590 flops, far more than those rows take, so they are planned south of the
framer row (finding A2). No region or fence is set for them. Their ports (s_axil\_ and err\_) are on the south edge,
and the placer keeps them in the bottom arm, as it did in release 2.2 (run d1).

The floorplan check holds them there. Its register region is the L west of the foot and below the framer row's halo,
x = 1.08 to 137.38 um and y = 1.08 to 96.93 um (13,064 um\ :sup:`2` with the macros and halos inside it), and at least
90% of the cells of u_regs and of u_loops must stand in it. At the first placement (run y1) u_regs had 6,627 cells
(1,245 um\ :sup:`2`) and u_loops 4,324 cells (766 um\ :sup:`2`), every one of them in the region.

The foot's corner channel lies between the notch's inner edge (x = 137.38 um) and the halo of stage 1's delay line. In
release 3.0 it is 11.46 um of rows, against about 9.5 um first estimated. It holds stage 1's five word registers
(u_fft.pipe_corner, u_fft.pipe_input, u_fft.u_stage1.pipe_feed, u_fft.u_stage1.pipe_output and
u_fft.u_stage1.gen_sram_line.u_delay.pipe_feed_hold, 32 flops each), which the floorplan check finds by name. All
160 flops stood in the channel at the first placement.

Each SRAM stands with its M4 pins on the M4 tracks. Its pin column (0.024 um wide, on the west edge in R0 and the
east edge in MY) must also hold no M5 track, so that the router reaches the pins on M4 and lays no M5 wire or via on
the column. The macro step (place_memory in flow/macros.tcl) therefore moves an SRAM whose pin column holds an M5
track west, by at most 0.047 um, until the column stands midway between two tracks. An SRAM whose column holds no
track stays where it is, so that the back-to-back framer SRAMs still abut. In the first placement and route of release
3.0 (run y1) a track ran through the pin column of stage 1's delay line, whose pins face the narrow corner channel,
and the router left 258 spacing, short and end-of-line markers at those pins. A first fix that centred the column on
a track left 387. With the rule the route closed with none (run y4).

.. list-table:: SRAM places in release 3.0 (run y6)
   :header-rows: 1

   * - SRAM
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - u_framer.g_antenna[2].u_buffer.u_macro
     - MY
     - (34.448, 98.928)
     - (51.168, 140.928)
   * - u_framer.g_antenna[3].u_buffer.u_macro
     - R0
     - (69.184, 98.928)
     - (85.904, 140.928)
   * - u_framer.g_antenna[0].u_buffer.u_macro
     - MY
     - (85.904, 98.928)
     - (102.624, 140.928)
   * - u_framer.g_antenna[1].u_buffer.u_macro
     - R0
     - (120.656, 98.928)
     - (137.376, 140.928)
   * - u_fft.u_stage1 delay line (fakeregfile_128x64)
     - R0
     - (150.840, 36.288)
     - (159.200, 69.888)
   * - u_fft.u_stage2 delay line (fakeregfile_64x64)
     - R0
     - (177.230, 41.904)
     - (185.590, 69.904)
   * - u_fft.u_stage3 delay line (fakeregfile_64x64)
     - R0
     - (203.590, 41.904)
     - (211.950, 69.904)
   * - u_bins.u_half0.u_macro
     - MY
     - (67.904, 1.104)
     - (84.624, 43.104)
   * - u_bins.u_half1.u_macro
     - R0
     - (102.656, 1.104)
     - (119.376, 43.104)

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - Notch's inner vertical edge
     - s_axis\_ (ingress)
   * - West
     - m_axis\_ (egress)
   * - South
     - err\_, s_axil\_, core_clk, axil_clk, core_rst_n, axil_rst_n, scan_en, test_mode, scan_in, scan_out

The ingress pins sit below the framer SRAMs on the notch edge. Pins on a vertical edge use M4 and pins on the south
edge use M5.

Routing layers
--------------

Signals use M1 to M7. M8 and M9 carry only the power mesh.


Power grid
==========

The grid has the cell rails along the rows (M1 and M2), M5 and M6 straps over the core that also run across the SRAMs'
M4 supply pins, and a mesh on M8 and M9. The M9 straps are the block's supply pins. Static IR drop must stay within 3%
of the supply on each rail, which is 18.9 mV at 0.63 V, with the workload's activity for the standard cells and each
SRAM counted at 4 mW. The nine SRAMs alone draw 36 mW, about 57 mA at 0.63 V, and seven of them stand in the top
arm's east end and the foot.

The foot under the notch is fed only from the south half of the mesh, so its register files set the drop. Current
there spreads sideways in M5 and M6, so the mesh above them is dense and every SRAM has straps of its own.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Pitch
   * - M5
     - core straps, and SRAM straps tied to the SRAM's M4 pins (0.12 um wide)
     - core straps 5.4 um, SRAM straps 2.7 um
   * - M6
     - core straps (0.288 um wide)
     - 5.4 um
   * - M7
     - straps that join M6 to M8 (0.544 um wide)
     - 5.4 um
   * - M8
     - mesh (1.6 um wide)
     - 5.4 um
   * - M9
     - mesh and block supply pins, one per strap
     - 10.8 um

With this grid the static analysis gave 1.32% on VDD and 1.20% on VSS,
worst at the stage-3 register file of the long FFT (run i1 in the table of runs).

Release 3.0 keeps these pitches in the compact outline. The M5 and M6 straps at 5.4 um (20 rows) feed every row
within 2.7 um. Release 2.2 dropped 1.15% of the supply with them, and the compact outline draws about the same power
from 10% less area, about 1.3% by that ratio against the 3% limit. A wider pitch would give back few tracks, because
global routing in the compact outline uses 19.2% of the tracks with no overflow (run y6). The M9 straps stay at
10.8 um, two to a pair of M8 straps, as the block's supply pins. Sign-off measured 0.97% of IR drop on release 3.0's routed layout (run
z1), less than the ratio suggested.


Clock tree
==========

The core_clk tree is rooted at the south edge, next to its pin, and is built with the clock wire estimate on M5. The
axil_clk tree is small and sits near the south edge. It is balanced to the mean insertion delay of core_clk, so that
the crossings between the two clocks close as ordinary synchronous paths.

The SRAM views are typical only, so their 50 ps input hold applies at FF too, and the constraints derate their
setup and hold checks by 10% to 55 ps, as they derate the views' delays. A clock tree that reaches the SRAM clock
pins late fails hold at FF on every SRAM input. With 28 ps of late SRAM clock, 27 ps of clock-to-Q, 55 ps of hold and
10 ps of uncertainty, the slack is -66 ps, which would take over 5,000 delay cells over the 680 SRAM inputs. The SRAM
clock pins are therefore taken from the tree about 80 ps (SS) before the registers that launch into them. Buffer delays
at FF are about 0.55 to 0.6 of those at SS in the LVT library, so the offset is about 45 ps at FF.

.. list-table:: SRAM margins with the 80 ps early clock
   :header-rows: 1

   * - Check
     - Corner
     - Budget
   * - Hold at an SRAM input
     - FF
     - 27 + 45 - 55 - 10 = +7 ps before wire delay, with the 10% derate on the SRAM's 50 ps hold
   * - Setup at an SRAM input
     - SS
     - 1000 - 80 - 55 - 30 = 835 ps for clock-to-Q and wire
   * - SRAM read to butterfly register
     - SS
     - 1000 - 30 - (240 - 80) - 15 = 795 ps for the butterfly, with the 10% derate on the 218 ps access time

The read paths gain the 80 ps, and the SRAM input paths have ample slack to give it up. The first clock-tree run
reports hold slack at FF on every SRAM input before repair and the number of hold buffers that repair adds there.


Cells and libraries
===================

LVT is the base library, and the flops and the clock tree use it. SLVT cells may take at most 28% of all cells, for the
radio unit's leakage budget.

Placement of the datapath
-------------------------

A placement script places the ``pipe_`` registers of the FFT, window multiply, rotator and IFFT as 32-bit word slices,
one bit per row with the I and Q bits in row order, so a slice spans 32 rows (8.64 um). The slices run from the SRAM
pins along the L to the egress edge, and the placer fits the remaining logic around them. The long FFT turns the
notch's corner once, at its corner register (``pipe_corner``), whose slice stands on the notch's vertical edge line in
the channel under the corner, one column ahead of the FFT's input register. Its later slices fill the channels
between its delay lines and a band along the foot, which ends at the bin buffer. The slices after the bin buffer run
above it from its pins westward to the egress edge, so the foot and the rows beside it are left to the FFT. A shift
register of words (an IFFT delay line) is folded in two tiers, so that its first and last words stand at its
butterfly, and a bank of like words (the reorder buffer) is stacked in three tiers.

The registers inside a split product (``split_`` registers, the half products of a multiplier) are placed as split
slices of their own. Each vector is a column with bit 0 in the lowest row, and the I part's vectors stand side by side
below the Q part's, in the nearest free rows beside the word slice that they feed. A vector belongs to the I or Q part
whose half of that word it reaches. The columns stand 2.7 um apart, since the multipliers' logic crowds round a tighter
block and misses timing at placement.

In the routed database, 95% of the bits of each slice type must lie within 1 um of their scripted sites and none
beyond 3 um, as the displacement report shows for word and split slices apart.


Sizing
======

NUM_CONTEXTS, a parameter of the top, sets the number of subband contexts and of users, with one timing loop each. It
may range from 8 to 32, and its default is 16. It changes the register file, the loop states and the context
multiplexers, never the datapath or the throughput.

The first synthesis measured the cost of a context. At 8, 16 and 32 contexts synthesis gives 49,956, 52,590 and
57,369 cells, so a context costs about 330 cells, more than the 250 that the plan first assumed.

The layout adds cells to the synthesized netlist: clock trees, port buffers, the scan_en repeater tree, repair
buffers and hold buffers. In the final layout (run s5) synthesis gives 52,383 cells and the layout adds 5,543
(10.6%), 57,926 placed cells in all. The largest classes are 2,221 hold buffers, 1,603 buffers of timing-driven
placement, 656 clock-tree buffers, 460 scan_en repeaters and 426 cells of setup repair; the table by class and stage
is in the record of run s5. The first layout added 10,876 (21%): 5,227 of its hold buffers stood on scan links
between flops on different clock-tree leaves, and 1,208 repeaters drove scan_en at the functional clock. The chains
are now ordered by leaf once the tree stands, and scan_en is bounded by the shift period, as the Clocks section
gives.

The first plan's 53,000 counts placed cells, synthesized and added together, so it compares with the 57,926. At 8
contexts the same ratio would give about 55,200, still 4% above it.

The default is 16 because the sustained workload of this plan needs 16 contexts of 32 bins to fill a block's 512
bins, and 16 is the smallest value that carries it. The planned size of the block is therefore corrected to about
58,000 placed cells. The design is neither padded nor cut to reach a number.

The 900 ps grade (release 2.0) keeps NUM_CONTEXTS at 16. Its synthesis gives 57,495 cells, and the planned size of
the grade is corrected to its measured count, 62,125 placed cells in the routed layout of run g4 (4,630 more than
synthesis gives, 8.1%, against 10.6% in release 1.0).

The derivative kura_fcrx_c32 (release 3.1) sets NUM_CONTEXTS to 32. Its first synthesis in the 900 ps grade gives
62,925 standard cells and 10,690 um\ :sup:`2` with flops counted as scan flops, 5,925 cells and 1,024 um\ :sup:`2`
more than release 3.0's (run k1). The timing loops take 3,012 of them (one second-order loop per user), the register
file 1,539 (the shadow and active arrays of 16 more contexts), and the extractor and rotator about 1,000 for their
wider selection. Its routed layout holds 68,694 placed cells (run k2), within the derivative's ceiling of 116,500 (twice the
planned 53,000 with 16 more contexts at 330 cells each, 116,560, rounded down).


ECO 1: port handshakes at reset assertion
==========================================

Release 1.0 resets the logic of each domain from rst_n_sync, two edges after the synchronizer, but gates eight port
outputs with rst_n_async, which the reset port clears at once. These are s_axis_tready (framer), m_axis_tvalid
(egress), err_ready (timing loops), s_axil_bvalid and s_axil_rvalid (AXI4-Lite engine), and s_axil_awready,
s_axil_wready and s_axil_arready, whose three flops either reset clears asynchronously. Since the logic behind the
ports is reset on a clock edge, that gate no longer keeps the rule that no port takes a transfer in reset, and it
has three costs:

* A path runs from each reset port to those outputs through no register. Only a max-delay exception times it, and
  the SS and FF Liberty models of 1.0 carry no arc for it, so chip timing built on the views can't see it.
* The outputs fall at an arbitrary phase of the other side's clock. The framer's accept term uses tready_q rather
  than the gated port, so near an edge the framer and the source can disagree on whether a beat moved.
* The core reset reaches three flops of the axil_clk domain asynchronously.

Release 1.1 changes this by an ECO on 1.0's routed database. Each of the eight outputs falls at an edge of its own
clock, gated by its domain's rst_n_sync, which resets the logic behind it at the next edge. Every internal accept or
take term uses exactly the gated term that the port shows; in the framer that includes the accept gate, which the
netlist holds apart from the port gate. The three AXI4-Lite ready flops have no gate at the port, so their clear pins
move from the asynchronous clear of both resets to the axil_clk domain's rst_n_sync, a register output that clears
them just after the second axil_clk edge and is timed by recovery and removal checks. A tie-high clear would be
wrong: the flops would stay high until the third edge, and a write address taken there would be lost while the
engine resets. A core reset still lowers those readies through core_in_reset in their D inputs, at the first
axil_clk edge after core_in_reset rises, and a request taken until then is answered SLVERR, as in 1.0. In test mode
the bypass stays as in 1.0, so the reset ports act directly there.

A reset asserted between edges A0 and A1 of its domain's clock therefore lowers the outputs just after A2 and resets
the logic behind them at A3. A transfer taken at an edge while a port was high belongs to the traffic that the reset
then clears. Release is unchanged, and the minimum reset lengths of the Resets section still cover the later fall.

The new paths run from delay_second to the ports and are timed by the port budgets. err_ready, with a 550 ps budget,
leaves about 250 ps after the synchronizer's select gate, so the port gates take rst_n_sync at the select gate's
own net and not deep in its buffer tree. delay_second joins the port registers for the skew figures.

Every gate and take term that the change needs is in the 1.0 netlist, so the ECO moves eight input pins between
existing nets and routes the seven nets whose pins change again. No cell is added, removed, resized or moved:

.. list-table::
   :header-rows: 1

   * - Pin
     - Net before
     - Net after
     - Effect
   * - Inverter before the egress port and take gates, input A
     - core rst_n_async
     - core rst_n_sync
     - m_axis_tvalid, the egress take and s_axis_tready
   * - err_ready gate, input B
     - core rst_n_async
     - core rst_n_sync
     - err_ready
   * - s_axil_bvalid and s_axil_rvalid gates, input B
     - axil rst_n_async
     - axil rst_n_sync
     - both response valids
   * - awready_q, wready_q and arready_q, RESETN
     - AND of both rst_n_async
     - axil rst_n_sync
     - the three AXI4-Lite readies
   * - Framer accept gate, input A
     - tready_q
     - s_axis_tready before its port buffer
     - the accept term

The AND gate that combined both rst_n_async nets for the ready flops, and the two rst_n_async select gates, stay in
place with no load on the first. The RTL and constraint changes are a patch that make applies to a copy of the
sources, so that make still builds and signs release 1.0 from the unchanged files.


Speed grade of 900 ps (release 2.0)
===================================

Release 2.0 is a faster grade of the block with release 1.1's function, pins, memories, modes and limits, and
core_clk closed at 0.9 ns (1.11 GHz) at SS. axil_clk is still core_clk divided by two at the source, 1.8 ns. The clock
uncertainties (30 and 60 ps setup, 10 ps hold) and the outside parts of the port budgets stay in picoseconds, because
they come from the clock source and the neighbours, so the block's part shrinks by the 100 ps: 550 ps for the ingress,
400 ps for the egress, 350 ps for the error port, and 900 ps of axil_clk's period for the configuration port. Shift
mode stays at 10 ns. The capacity becomes 384 samples per 512 cycles at 1.11 GHz, 833 Msps. The testbench's msps
figure counts samples per 1,000 core cycles, so the grade's throughput is that figure divided by the period in
nanoseconds (grade_msps, at least 833).

It is a new implementation from RTL, not an ECO. Its configuration is signoff/kura_fcrx_900ps.toml on the grade's
limits.

Where the time goes
-------------------

Release 1.1's RTL was synthesized and placed at 0.9 ns before any change, and every failing endpoint was counted by
class (run g1): at placement 507 endpoints failed, worst -133.0 ps. The complex multipliers led (338 endpoints), then
paths that turned the notch's corner (82), other datapath registers that the slices had stranded far from their
loads (83), three SRAM reads to their butterflies and one control path. No port class failed. The fixes follow these
classes.

Multipliers
-----------

Each real product of the complex multiplier is split by the twiddle's bytes, t = 256 t\ :sub:`hi` + t\ :sub:`lo` with
t\ :sub:`hi` signed and t\ :sub:`lo` unsigned. The first stage forms the eight half products of 24 bits each and
registers them, the second joins each pair into the exact 32-bit product, and the exact sums and the rounding follow
as before. The multiplier therefore takes four cycles (CMUL_LATENCY) instead of three, and every stage is exact until
the rounding, which stays where it was. The four FFT twiddle products, the rotator's and the IFFT's 32-point twiddle
use it, and every signal that travels with their data (stage starts, twiddle positions, valid, first, last, the
subband record and the tags) takes the same extra stage.

The window multiply (16 x 13 bits) is split the same way by the weight's bits, w = 64 w\ :sub:`hi` + w\ :sub:`lo`, with
four half products of 22 bits. The IFFT's W8 constant product meets the clock unsplit, so it takes an operand register
instead, which keeps its latency equal to the general multiplier's as the IFFT requires.

The notch's corner
------------------

The framer's SRAMs stand in the arm above the notch and the long FFT's delay lines in the foot below it. The slices
of the FFT stay in the foot and those after the bin buffer run west from its pins, so the datapath turns the corner
once, between the framer and the FFT. A register of its own (pipe_corner, with the valid, first flag and tag of its
sample) takes the samples there, and the slice script gives it the column on the notch's vertical edge line, ahead of
the FFT's input register. FFT_LATENCY becomes 538 cycles: 533, one for the corner and one for each of the four split
twiddle multipliers.

SRAM read to butterfly
----------------------

Each long-FFT SRAM read still reaches its butterfly register in the same cycle. The time comes from the SRAM clock
lead and the butterflies' place at the SRAM pins, not from a register. With the lead of 82.5 to 84.1 ps at SS of run
g4 the margins are:

.. list-table:: SRAM margins at 0.9 ns with the early clock of run g4
   :header-rows: 1

   * - Check
     - Corner
     - Budget
   * - Hold at an SRAM input
     - FF
     - 27 + 49 - 55 - 10 = +11 ps before wire delay, with the SRAM clocks 48 to 50 ps ahead at FF
   * - Setup at an SRAM input
     - SS
     - 900 - 83 - 55 - 30 = 732 ps for clock-to-Q and wire
   * - SRAM read to butterfly register
     - SS
     - 900 - 30 - (240 - 83) - 15 = 698 ps for the butterfly, with the 10% derate on the 218 ps access time

Sign-off measures the worst SRAM read to a butterfly register at +90.8 ps (stage 2's delay line), and no path into an
SRAM input is among the 3,000 worst setup paths. The lead target of 80 +/- 10 ps therefore stays. A longer lead
would give the reads time that they don't need and take hold margin from the SRAM inputs at FF.

Kept rules
----------

The rotator's phase accumulation still takes one cycle and reloads at each subband start. An error word accepted in
cycle t must still steer every extraction of its user that starts in cycle t+8 or later. The added stages lie behind
the first bin read, so the extractor now samples the user's delay four cycles after it, as the subband's record leaves
the window multiply. That point is still 82 cycles (EXTRACT_TO_EGRESS) before the first egress beat, so a word steers
every extraction whose first bin read falls in cycle t or later. The unit test tb_error_timing holds the edge: it
checks that a word taken in cycle t steers the extraction that starts in t+8 and every one from t on, and it fails on
a path one cycle longer.

Budgets
-------

NUM_CONTEXTS stays at 16, which the sustained workload needs, and is not sized again. The grade adds 1,317 flops
(57,495 synthesized cells, 14,128 of them flops, against 53,578 and 12,811 for release 1.1's RTL at 0.9 ns). A split
of the W8 constant product, 127 flops more, was dropped, because with it the outline came out at 34,048 um\ :sup:`2`,
over the budget of 34,000.

The outline is derived again from the grade's synthesis at 54%, with the same proportions, notch, pin sides and macro
rules: 225.18 x 150.12 um, 33,804 um\ :sup:`2` of die, notch from (146.34, 75.06) um, 54.16% of the core L at sizing
and 54.9% after the first placement. The floorplan check holds the die to the budget.

Registers inside a split product are not 32-bit words, so the slice script has a second slice type for them. Each
half-product vector is a column with bit 0 in the lowest row, the I part's columns stand side by side below the Q
part's, and the block stands in the nearest free rows beside the word slice that they feed. The displacement report
counts word and split bits apart against the rule (95% within 1 um, none beyond 3 um). A single column per product, as
first planned, would be 192 rows (52 um) tall.

Clock tree
----------

The tree keeps release 1.0's design and settings, checked against the shorter period: the register tree on M5 with
LVT buffers and a skew bound of 30 ps, the SRAM clocks on a small tree of their own hung from the register tree's
root with the lead above, and axil_clk balanced to core_clk's mean insertion. In run g4 the core_clk registers see 242.6
to 271.4 ps at SS (28.8 ps of spread), the port registers lie within 12.0 ps of the mean, and the clock-path slew is at
most 49.0 ps at SS against the 60 ps limit.

Power
-----

Power on the workload is 111.0 mW in run g4, against 99.8 mW for release 1.1: the SRAMs take 73.2 mW, the clock tree
7.3, the registers 18.0 and the other logic 12.4. The static IR drop is 1.56% on VDD, within 3%. Both are estimates
(see the Integration notes).

Power recovery of the 900 ps grade (release 2.1)
================================================

Release 2.1 is the 900 ps grade with its power on the sustained workload cut from 111.0 mW (run g4) to at most 95 mW
at the same period. Function, the cycles at every port, pins, memories, modes, outline and every other limit stay as
in release 2.0. It is a new implementation from RTL on the same configuration, whose limits gain the goal power_mw at
most 95.0.

Where the power goes
--------------------

Sign-off's power check simulates the workload on the final netlist at the typical corner and counts every clock pin's
own activity, so a stopped clock counts as stopped. ``make power-table`` splits its instance table by unit, class and
SRAM. For release 2.0 (run w0):

.. list-table::
   :header-rows: 1
   :widths: 40 12

   * - Class
     - mW
   * - SRAM clock pins
     - 36.00
   * - Other SRAM power, mostly the specification's 4 mW per SRAM
     - 36.05
   * - Scan flops (14,128)
     - 17.98
   * - Clock gates
     - 0.34
   * - Clock buffers and inverters
     - 6.99
   * - Other logic
     - 12.35
   * - Leakage
     - 1.31

The kit's abstract SRAM views charge 1.345 pJ on every edge of a clock pin, with no condition on the enable, and
every one of the 12 clock pins saw every core_clk edge. The accesses are far fewer. A framer SRAM is written at most
once in 8 cycles and read while its antenna's block is read, about 22% of its edges. A long-FFT delay line reads in
one phase of its word and writes in the other, so each of its two pins needs every second edge. A bin-buffer half is
written every second cycle while it fills and read at most once a cycle while it is extracted.

SRAM clock gating
-----------------

Each SRAM wrapper drives each macro clock pin through its own clock gate (sram_clock_gate), with scan_en as its test
enable. The gate's enable is exactly the term that drives the port's enable (ce for a single-port SRAM, ren and wen for
a two-port one), so the macro sees an edge only in a cycle with an access, and nothing else about the access changes.
The read data of a macro holds with its clock stopped, as it held between deselected edges before. The long FFT's use
of one read word in two cycles and the bin buffer's reads depend on that, and the unit tests in tests/unit/sram show it
for each SRAM model.

Each SRAM clock pin is 25 fF, which the clock-gate wrapper's ICGx2 would drive with about 148 ps of slew and 84 ps of
delay at SS. The SRAM gate is therefore an ICGx8DC (about 41 ps of slew and 36 ps of delay at SS into the pin), locked
in the macro step beside its macro's clock pin with about 2.2 um of output wire. The SRAM branch of the clock tree ends
at the 12 gates' clock pins, and the gate's delay is budgeted inside the lead, so each macro pin keeps 80 +/- 10 ps of
lead at SS over the registers that launch into its port.

The flow (flow/cts.tcl) gives the 12 gates a tree of their own. It is fed from the clock port ahead of the register
tree's root buffer, through a root buffer of its own placed beside that one. Delay stages, first on the whole tree and
then at each gate, bring every macro pin to 80 +/- 10 ps of lead at SS. Below the root buffer, as in release 2.0, the
leads came out at 72.6 to 81.5 ps in run w1, but stage 1's read clock led by only 67.6 ps in runs w2 and w4, because
its launching registers sit late in the long FFT's gated branch. The tree is therefore fed ahead of the root buffer from
run w5 on, and release 2.1 was signed with it (runs w2 to w5).

The gate's clock pin sees the clock one gate delay before the macro pin. An enable path into a gate therefore has the
period less the lead (up to 90 ps), the gate's delay (36 ps), its enable setup (78 to 95 ps at SS for slews of 5 to
80 ps) and the 30 ps uncertainty, about 650 ps before the launching flop's clock-to-Q, where the macro's own enable pins
had 732 ps. The longest of these paths starts at the egress's run register at the west edge and ends at the long FFT's
six gates in the foot. The stage reports give every gate's enable slack at SS after the clock tree, routing and the
ECO, with the run paths by name.

Registers and the clock tree
----------------------------

The instance table was read by unit and by clock gate (run w0). The 20 gates that never close in the workload feed
7,736 flops of the long FFT, the short IFFT, the rotator and the window multiply, which run in every cycle. Their flops
are busy, not idle, and a gated register would save nothing there. The one idle bank on the ungated core_clk is the
timing loops' update pipe, about 210 flops that take a word only when an error word arrives, and the workload sends
none. Each of its two stages and its result register now has a gate enabled by the valid flag of the word that it
takes. No stage reads a neighbour's data without that neighbour's valid flag, so the held values are never used.
These registers have no reset, so no reset term joins the enables. An RTL gate stands at the root of its branch, so an
idle branch stops there.

The long FFT's flop delay lines (stages 4 to 8, 1,824 flops) shift in every cycle. A circular buffer would clock only
the word being written, but its read multiplexer is as wide as the line, about 123 um\ :sup:`2` for stages 4 and 5,
more than the area ceiling leaves. They are not changed (run w0 gives the estimate).

The register tree's trunk was not made smaller. About 3.9 mW of the 6.99 mW in clock buffers is switching into the
14,000 flop clock pins, which no buffer size changes, and the trunk itself takes about 1.0 mW. Sizing trunk buffers
down raised skew to 32 to 146 ps against 28.8, for at most 0.06 mW (run w1). One trunk buffer grows a size instead,
where extraction read 55.7 ps of slew on its net.

Leakage is 1.3 mW, 1.16 mW of it in the SRAMs, so Vt is not a lever, and the SLVT share stays under its limit of 28%.

Area
----

The die stays release 2.0's 33,804 um\ :sup:`2`. Release 2.0 already starts at 54.16% of its L (14,665.6 um\ :sup:`2`
of cells and macros in 27,080 um\ :sup:`2`), so the floorplan check holds a ceiling: synthesized cells, with flops
counted as scan flops, and macros within 54.5% of the L, 14,758.8 um\ :sup:`2`. The 12 x8 gates add about 8.4 um\
:sup:`2` and the timing loops' three gates about 0.8 um\ :sup:`2`. A change that needs more than the ceiling is not
taken.

What is checked
---------------

Equivalence of the netlist with the RTL no longer shows that the gating is right, because the gating is in the RTL.
The locked testbench, the unit tests of each SRAM wrapper (each fails with its gate left open or tied closed) and
``make rtl-compare`` show it. The comparison runs all twelve bench runs on release 2.0's RTL and on the current RTL and
compares every output port at both edges of core_clk and every SRAM access at the wrapper and at the macro pins, cycle
by cycle, and its self-test shows it failing on four planted differences. The error word's t+8 bound (tb_error_timing),
the rotator's one-cycle accumulation and the SRAM read to its butterfly in one cycle stay.

The SRAM saving rests on the kit's abstract SRAM views, which charge every clock edge alike whether or not the SRAM
is selected. Compiled SRAMs draw less clock power when deselected, so on them the saving would be smaller.


ECO 2: window writes cut off by a core reset (release 2.2)
==========================================================

Release 2.1 applies the one-entry WINDOW buffer at the first block boundary after the core takes the write. The
core takes a WINDOW write at core_clk edge T, and the AXI4-Lite engine takes its answer at E = T + 3, so a boundary
at T + 1 or T + 2 wrote the table before E. A core reset between the two left in the table a write that was answered
SLVERR. A reset that came while an answered write still waited for a boundary cleared WINDOW_PENDING and lost it.

Release 2.2 applies the buffer at the later of E and the next block boundary, as the Interface chapter gives. The
buffer therefore remembers a boundary seen from T + 1 to E and is applied at E if rst_n_sync is high there. At the
first edge with rst_n_sync low (C3 of the reset) a buffer whose E has passed is applied, and one taken at C0 to C2 is
dropped as the reset clears WINDOW_PENDING. The register file gains a two-bit count of the edges since the take
(window_age) and the remembered boundary (window_seen). make applies the change as a patch to a copy of the sources,
so that release 2.1 still builds from the unchanged files.

Cycle account
-------------

The table is read in two places. The window multiply loads eight weights at every eighth bin of a subband
(weight_load), and a read of a WINDOW register samples the table at the edge that takes the request. An entry
written at edge A is seen by a load at A + 1 or later. A claimed block loads its first weights five edges after its
blk_sync at edge B:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Extractor
   * - B
     - blk_sync. The register file sees a boundary, and start_block sets claimed, fetch_busy and fetch_first.
   * - B + 1
     - The search selects the lowest enabled active context (sel_valid).
   * - B + 2
     - The selected context moves on with its shape (next_valid).
   * - B + 3
     - The read stage takes it (next_taken, read_active, read_l = 0) and claimed clears.
   * - B + 4
     - First bin read. The shape is copied (shape_load) and stage1_load is set.
   * - B + 5
     - weight_load. The first eight weights are taken from the table.

B + 3 needs a free read stage, and a stall holds every stage, so the first load can come later but never earlier.
The idle extractor has a boundary at every edge, and its claim is itself a blk_sync edge, so its first load comes at
least six edges after an idle edge. A buffer whose boundary came at T + 1 is applied at E = B + 2 and is seen from
B + 3 on, two edges ahead of the first load. Every later load of the block comes eight or more edges after its
first. The previous block's loads end before its successor's blk_sync. The bin buffer announces a block three cycles
before its last write, when at most three bins of the previous block are left to read (see Bin buffer), and a
subband's last load comes with its eighth bin from the end. Under the saturated workload the last load is three
edges before the next blk_sync. A WINDOW read is taken four or more edges after the take of the write before it,
because the engine serves one request at a time, so it never samples the table between T and E.

The account was confirmed in the simulator. ``make window-timing`` binds a probe into the design and
measures every boundary and every weight load in the twelve bench runs and in the five directed runs of the RTL
comparison, which take a WINDOW write one or two edges before a boundary. The script fails on a load within two
edges of a boundary. It failed as it should on a copy whose blk_sync came three edges late (2 edges to the load).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Figure
     - Bench runs
     - With directed runs
   * - blk_sync edges
     - 124
     - 171
   * - Weight loads
     - 5,413
     - 7,339
   * - Least edges from blk_sync to the next weight load
     - 5
     - 5
   * - Least edges from an idle edge to the next weight load
     - 6
     - 6
   * - Least edges from the previous block's last load to a blk_sync
     - 3
     - 3
   * - WINDOW writes with the first boundary at T + 1, T + 2, later
     - 1,028, 0, 15
     - 1,351, 2, 15

In the workload run every one of the 20 claims loads its first weights exactly five edges after blk_sync, and in
all bench runs 121 of the 122 claims that are followed by a load do. The other one, in the back-pressure run, loads
after 11 edges because of a stall. The five cycles hold, and E, at most two edges after a boundary at T + 1, comes
two edges before the last edge that the first load would still see. Every WINDOW write in
these runs was answered at T + 3 and applied at the later of E and its first boundary. The same script fails on
release 2.1's RTL, which applies 1,028 of them at T + 1.

What is checked
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Check
   * - ``unit-window``
     - The register test of tests/unit/ctl on the register file. A second register file is
       driven at its request port with a boundary (blk_sync or extractor_idle) at T + 1, T + 2, E and later and
       with rst_n_sync low from T + 1 to T + 6, and WINDOW_PENDING and the table are checked after every edge.
       WINDOW writes through the engine are swept over core, AXI4-Lite and both resets. Four variants of the
       register file (applied at T + 1, boundary not remembered, an OKAY buffer dropped at C3, a SLVERR buffer
       applied at C3) and release 2.1's register file must fail it.
   * - ``unit``
     - Every unit test, the above among them.
   * - ``rtl-compare``
     - Release 2.1 against the sources, ports and SRAM accesses in every cycle, over 2.1's twelve bench runs
       and the five directed runs. Its self-test also plants a boundary that is not remembered, which the busy and
       claim runs must find.
   * - ``window-timing``
     - The figures above.
   * - ``model-test``
     - The model's rule for a WINDOW write near a core reset (OKAY in the table, SLVERR not).

The locked bench has no WINDOW write whose first boundary falls at T + 2 or at a busy claim. Only the directed runs
and the unit test cover them, one write each in the directed runs. The timing of the new flops and their paths
belongs to the ECO's layout stage.


Area recovery of the 900 ps grade (release 3.0)
===============================================

Release 3.0 is the 900 ps grade with release 2.2's function in a smaller outline. The compact grade's limits hold the
die's bounding box to 30,400 um\ :sup:`2` in place of 34,000, and every other limit stays the grade's. It is a new
implementation from RTL. The function, the cycles at every port, the pin edges and pin order, the port budgets,
memories, modes, clocks and resets stay release 2.2's. The die area limit sets the outline (see Outline), and the
macros keep release 2.2's arrangement with the widths, register region and corner channel that the Macros section
gives. The power grid keeps release 2.2's pitches (see Power grid).

What does not change
--------------------

* The RTL is release 2.2's patched copy. rtl/ and tb/ are release 2.1's with ECO 2's patches applied, which
  ``make sources-check`` held file for file until release 3.1 based it on 3.0. The sources were switched in one landing (finding A3): it copied the
  locked files, applied the three patches, ran the register unit test and its four variants with release 2.1's
  register file as the case that must fail (``make unit-window``), and retired the copy targets.
* The ports and SRAM accesses. ``make rtl-compare`` compares them with release 2.1 in every cycle of 2.1's twelve
  testbench runs and five directed WINDOW runs.
* Equivalence of the layout netlist with the RTL, which sign-off's equivalence check must prove.
  ``make equivalence-negative`` shows that check refuting a fault planted in the netlist and one planted in the RTL
  (run q1).
* The earlier releases. Each release is signed against the locked files of its time. Releases 2.1 and 2.2 are rebuilt
  in a fresh clone with no locked files beside it, where the lock check is not applicable, and their final DEF must
  equal the release's bit for bit (finding A1, run a1).

The Releases chapter gives the results of these targets at HEAD.

What was checked at the first placement
---------------------------------------

.. list-table:: Floorplan check at the first placement (run y1)
   :header-rows: 1
   :widths: 34 34 32

   * - Check
     - Rule
     - Run y1
   * - Die bounding box
     - at most 30,400 um\ :sup:`2`
     - 30,254.5 um\ :sup:`2`
   * - Synthesized cells and macros
     - at most 62% of the core L, 15,002 um\ :sup:`2`
     - 14,629.2 um\ :sup:`2`
   * - u_regs in the register region
     - at least 90% of its cells
     - 100% of 6,627 cells (1,245 um\ :sup:`2`)
   * - u_loops in the register region
     - at least 90% of its cells
     - 100% of 4,324 cells (766 um\ :sup:`2`)
   * - Stage 1's five word registers in the corner channel
     - every flop
     - 160 of 160

On the detailed placement of run y6 the check passes as well, with 61.3% of the core L placed, u_regs at 6,619
cells and u_loops at 4,324, both wholly in the register region, and 160 of 160 flops in the corner channel.

Density
-------

.. image:: figures/density_30_placed.png
   :width: 800
   :alt: Cell density of release 3.0's first placement in 9.99 um bins

In the density map of the first placement (``scripts/density_map.py``, 9.99 um bins) the cells fill 55.4% of the
free rows overall. The west end of the top arm (region 1, (1.08, 90.99) to (32.40, 140.94) um, about 1,351 um\ :sup:`2` of rows)
stands at 0.9%, because nothing is tied there: the register file, contexts and loops sit in their planned region south
of it. Run d1 found the same in release 2.2, and its record holds 2.2's map. The smaller empty regions (2 to 7) lie
beside the bin-buffer and framer SRAMs.

Placement and routing
---------------------

The placer's target density stays 0.65 with no cell padding, and global routing keeps release 2.2's layer adjustments
(M3 10%, M5 and M7 5%). flow/settings/place.tcl and flow/settings/route.tcl give the reasons. A target of 0.65 keeps
the placer's bins above the 55.4% that the cells fill, so the slices' rows and the channels are not drained, and
padding would only raise the density of a die that starts at 60.5%.

.. image:: figures/congestion_30.png
   :width: 800
   :alt: Routing demand over free tracks per 0.57 um gcell, worst layer and the sums by direction

``make congestion-map`` draws the congestion map from the global router's guides (``scripts/congestion_map.py``,
0.57 um gcells). In run y6 global routing ends without overflow, and the router counts 19.2% of the tracks used. The
tightest gcells are on M4 at the pin edge of stage 3's delay line, where the pins are reached (189% to 236% of the
free tracks), and on M2 in the IFFT logic near the west edge (up to 177%). Detailed routing of run y6 ends with no
marker.

Setup is repaired after placement, with ideal clocks and the flow's constraints: the scan flops and clock gates, the
5% derates and the setup uncertainty. Without that repair the placements of runs y1 to y7 missed the period by 20
to 52 ps at SS, and only the repair after the tree closed them. With it (run y8) the placed design meets the period
with +15.3 ps, before the tree is built; the repair resizes 7,074 cells (4,749 of them to SLVT), adds 168 buffers and
removes 389, and the SLVT share of the routed layout is 11.8% against 11.2% without it. The scan ports' paths are
left to the repair after the tree, where the chains are reordered: a repair can hang a scan output's path on a
functional inverter of the last flop's output, so the reordering takes the output's tap where an even number of
inverters lies between it and the port.

Clock tree
----------

The register tree keeps release 2.2's cells and bounds. In the compact outline (run y6) the core_clk trunk has 126
buffers (71 BUFx12f, 47 BUFx16f and 8 BUFx8). A trunk buffer grows one size only where its loads see more than 50 ps
of slew at SS on the wire estimate. Four grew, which took the worst slew at trunk loads from 57.8 to 51.6 ps at SS and
leaves room for extraction under the 60 ps limit; the clock report on the routed layout reads 49.6 ps at SS (run
z1). A trunk buffer also goes one size smaller where its loads would still see at most 50 ps, so that the trunk is
no larger than the slew limit with its margin needs, unless the smaller cells together take the skew or the port
spread past its bound. In the compact outline 82 trunk buffers qualified, and together they raised the skew to
46.0 ps against the bound of 28.8, so the step was undone and the trunk stays as built (run y7, whose final DEF is
y6's bit for bit), as sizing down did in release 2.1 (run w1). The register tree's skew is 26.7 ps, and the port
registers lie within 13.4 ps of the mean. The mean insertion at SS is 256.6 ps for core_clk and 245.0 ps for
axil_clk, which takes 4 delay stages.

The SRAM tree is built as in release 2.1 (see SRAM clock gating), on SLVT buffers (finding A5). With LVT cells the
shorter register tree of the compact outline left leads of only 68.6 to 77.4 ps. With SLVT the tree led by 91.4 to
102.3 ps, and one delay cell at each gate brought every pin to 80.1 to 86.3 ps (run y6). On the routed layout the
clock report gives 75.1 to 81.6 ps at SS and 40.4 to 45.0 ps at FF, with at most 43.7 ps of slew at the 12 pins at
SS (run z1).


The 32-context derivative (release 3.1)
=======================================

Release 3.1 adds a second product, kura_fcrx_c32: release 3.0's design with NUM_CONTEXTS = 32, for carriers with up
to 32 users. It is a drop-in for kura_fcrx on the chip, with 3.0's outline, every pin at 3.0's name, layer and
position, the 900 ps grade and every other target of 3.0. kura_fcrx itself stays release 3.0, and HEAD rebuilds its
final DEF bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - kura_fcrx_c32
   * - Top
     - rtl/kura_fcrx_c32.sv, which instantiates kura_fcrx as u_core with NUM_CONTEXTS = 32, so that every view carries
       the cell name kura_fcrx_c32; kura_fcrx's own RTL list leaves this file out
   * - Sign-off configuration
     - signoff/kura_fcrx_c32.toml with the locked signoff/kura_fcrx_c32.limits.toml, design description
       design_c32.json
   * - Build
     - ``make PRODUCT=kura_fcrx_c32 ...`` in build/c32, with kura_fcrx's flow settings and the additions in
       flow/settings/c32
   * - Clocks, modes, port prefixes
     - as in the 900 ps grade
   * - Cells ceiling
     - 116,500
   * - Workload figure
     - bench_active_contexts at least 32, from the workload run's ``FIGURE active_contexts N``

What 32 contexts change
-----------------------

The datapath, SRAMs and throughput don't change. The register file holds 32 shadow and 32 active context words, and
the timing loops hold 32 second-order loops. The buses that carry every context or every user's delay double:
ctx_active from 288 to 576 bits and the loops' delay bus from 208 to 416 bits (finding B8). The rotator and IFFT
still receive one context's record. CONFIG reads 32, the context, loop and window pages are mapped for c and u up to
31, a commit of more than 512 bins is refused, and no error word is dropped, since its 5-bit user field always names
a loop. The Interface chapter gives the pages and outcomes at each count, and the Arithmetic chapter the limit on
delays that 16-bin subbands bring above 16 users (finding B3).

The testbench takes the design's name and context count from the bench defines BENCH_DUT and BENCH_CONTEXTS. Its
differences from release 3.0's are held by ``make sources-check`` to one patch, tests/sources/tb_c32.patch (findings
B1 and B2). The derivative's workload run uses the 32-context case tests/cases/workload32 in place of 3.0's workload,
so the bench keeps its twelve runs.

Floorplan
---------

The outline, pins, SRAM places, power grid, slices and SRAM clock tree are release 3.0's. The derivative's cells take
1,024 um\ :sup:`2` more, and 3.0's register region was already near the placer's density (finding B5). Its
register region therefore takes in the top arm west of the framer row, 1,381 um\ :sup:`2` with its halo edge, which
3.0 left nearly empty. The first placement (run k1) put there the register file's context arrays, the shadow and
active words of all 32 contexts (1,152 flops and their 32 clock gates), with the extractor's context selection beside
them, while the loops' per-user state fills the bottom arm's west end. The arrays are written a word at a time from
the register interface and read through the selection, so ctx_active stays inside the top arm and one context's 18
bits cross to the extractor's datapath. flow/settings/c32/place.tcl names the arrays by query, and the floorplan
check requires 85% of their cells there (88.5% in run k1).

.. list-table:: Floorplan check of the derivative
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Rule
     - Run k1
   * - Synthesized cells and macros
     - at most 66% of the core L, 15,970 um\ :sup:`2`
     - 15,652.9 um\ :sup:`2`
   * - Placed utilization of the core L
     - 63.7% to 72.7%
     - 65.9%
   * - u_regs and u_loops in the register region
     - at least 90% of each
     - 100% and 100%
   * - Context arrays in the top arm's west end
     - at least 85% of their cells
     - 88.5%
   * - Stage 1's five word registers in the corner channel
     - every flop
     - 160 of 160

The placer's density stays 0.65 with no padding. The cells fill 61.7% of the free rows, and global routing ends
without overflow with 22.1% of the tracks used, against 19.2% in release 3.0, with its tightest gcells where 3.0's
were: stage 3's pin edge on M4 and the IFFT's rows by the west edge on M2 (doc/figures/c32/congestion.png). A higher
density was not needed. The register tree's trunk grows to 201 buffers, with 57.9 ps of slew at its loads on the wire
estimate.

.. image:: figures/c32/density_placed.png
   :width: 800
   :alt: Cell density of the derivative's first placement in 9.99 um bins

The SRAM clock tree is release 3.0's, on SLVT buffers, but the derivative keeps each lead 5 ps inside the tolerance on
the wire estimate (``sram_clock_guard`` in flow/settings/c32/cts.tcl). With one delay stage shared by the whole SRAM
tree, routing took the framer's fourth SRAM to a lead of 68.6 ps at SS (run k1). With the guard every gate gets its
own delay cells, and the routed layout gives 71.8 to 82.9 ps at SS (run k2).

