======================================================
s5: whole sign-off of the closure layout, SIGNOFF PASS
======================================================

``signoff run signoff/kura_fcrx.toml --record`` ran whole on layout l4 (the layout that commit ca33750 and every later
commit build; the RTL is commit 215a2b6's), with the outline goal of the limits in force. It took 26 minutes 35
seconds and at most 8.8 GB in one process. Every check passed in both modes, func and shift, at all three corners.
runs/signoff.csv holds its figures (commit 16f0423). The runs that led to l4 and the diagnosis behind each change
are in the record of runs l1 to l4.

::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed         note: the design has 52337 of the 106000 cells planned
    PASS  bench        16 of 16 items passed
    PASS  coverage     172 of 172 items passed
    PASS  equiv        6 of 6 items passed         note: compared only with scan_en = 0
    PASS  crossings    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  lvs          7 of 7 items passed         note: asap7 has no LVS deck: ... no device was extracted
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed         note: survivor 13 (all): ... rclk inverted at pin clk of ...
    PASS  drc          3 of 3 items passed         note: the deck ran on 66 of the die's 330 windows
    PASS  rtl          7 of 7 items passed         note: not a full proof: 809 of 39422 compare points rest on
                                                   20000 random cycles
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        2 of 2 items passed
    figures: bench_msps=750 bench_cycles=15145 synth_cells=52383 die_area_um2=31886 core_area_um2=31104
             cell_area_um2=9524.2 wire_length_um=4.5469e+05 power_mw=99.811 period_ns=1 setup_slack_ns=0.038271
             hold_slack_ns=0.007069 timed_endpoints=53362 exceptions=7 excepted_endpoints=4711 max_delays_ns=4.5
    SIGNOFF PASS kura_fcrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals are bench_msps (750.0, at least 750.0) and die_area_um2 (31,886 um\ :sup:`2`, at most 31,890).

Before and after
================

Run s2 is the signed-off layout before closure; s5 the layout after it. Cells by class come from ``make cell-table``
on each layout's stage databases.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - s2
     - s5
   * - Synthesized cells
     - 52,383
     - 52,383
   * - Cells added by the layout
     - 10,876 (21%)
     - 5,543 (10.6%)
   * - Placed cells (sign-off's count)
     - 63,259
     - 57,926
   * - Cell area
     - 9,948 um\ :sup:`2`
     - 9,524 um\ :sup:`2`
   * - Utilization of the core (sign-off's figure)
     - 48.3%
     - 46.9%
   * - Setup slack at SS, func / shift
     - +48.1 / +132.8 ps
     - +38.3 / +195.8 ps
   * - Hold slack at FF, both modes
     - +8.7 ps
     - +7.1 ps
   * - Power on the workload (SRAMs, clock tree, registers, other logic)
     - 100.3 mW (69.6, 5.8, 13.7, 11.2)
     - 99.8 mW (69.6, 5.9, 13.5, 10.8)
   * - Leakage
     - 1.31 mW
     - 1.30 mW
   * - Wire length, vias
     - 445,278 um, 644,238
     - 454,688 um, 633,122
   * - Static IR drop, VDD
     - 1.32%
     - 1.32%
   * - Markers of the router's own check
     - 140
     - 0
   * - Flow stage times (clock tree, routing, ECO), 8 threads
     - 66, 71, 30 s
     - 43, 53, 27 s
   * - Sign-off run
     - 29 minutes
     - 26.6 minutes

.. list-table:: Cells added after synthesis, by class
   :header-rows: 1

   * - Class
     - s2
     - s5
     - Cause and change
   * - Hold buffers
     - 6,732
     - 2,221
     - scan links 5,227 to 795 (chains ordered by leaf), SRAM inputs 619 to 322 (SRAM clock lead kept above
       its tolerance), input ports 546 to 635, register to register 334 to 469, scan_en 6 to 0
   * - Timing-driven placement's buffers
     - 1,665
     - 1,603
     - kept; they serve functional paths
   * - scan_en repeaters
     - 1,208
     - 460
     - bounded by the shift period, not the functional one
   * - Clock tree buffers (register trees, SRAM tree, axil_clk delay stages)
     - 532
     - 656
     -
   * - Setup repair (buffers and remapped logic)
     - 815
     - 426
     -
   * - Port buffers
     - 174
     - 174
     - required by sign-off
   * - Tie cells
     - 216
     - 216
     -
   * - Slew repair
     - 49
     - 44
     -
   * - Synthesized cells that repair removed
     - -515
     - -257
     -
   * - Total
     - 10,876
     - 5,543
     -

The hold buffers on input ports rose: the budgets give each input 0 ps of minimum delay from the mean clock arrival,
so a port whose register hangs on a late leaf misses hold by up to 38 ps at FF before repair, and the new placement
put more of them there.

Worst paths
===========

``make worst-paths`` times the final layout in the layout tool on sign-off's own parasitics (their 62,835 nets match
the layout's) and classifies every path it finds. Its delay calculation is more pessimistic than sign-off's timer on
the longest paths: it reads +22.2 ps on the worst func setup path where sign-off reads +38.3 ps for the design, and
it orders the twiddle multipliers of the four FFT stages differently. Sign-off's own five worst core_clk paths at SS in
func mode are all in twiddle multipliers::

    u_fft.u_twiddle1.twiddle_im[2] -> u_fft.u_twiddle1.u_multiplier.prod_ri[30]   +38.3 ps
    u_fft.u_twiddle4.twiddle_im[2] -> u_fft.u_twiddle4.u_multiplier.prod_ri[29]   +39.8 ps
    u_fft.u_twiddle2.twiddle_re[2] -> u_fft.u_twiddle2.u_multiplier.prod_rr[30]   +40.2 ps
    u_fft.u_twiddle1.twiddle_im[2] -> u_fft.u_twiddle1.u_multiplier.prod_ii[23]   +40.5 ps
    u_fft.u_twiddle1.twiddle_im[2] -> u_fft.u_twiddle1.u_multiplier.prod_ii[30]   +41.4 ps

Logic counts the combinational cells of the data path; buffers and inverters are counted apart. Slack is in ps.

.. list-table:: Ten worst setup paths at SS, func mode (layout tool, sign-off's parasitics)
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Logic
     - Buffers
     - Cause
   * - u_fft.u_twiddle4.twiddle_im[2]
     - u_fft.u_twiddle4.u_multiplier.prod_ri[25]
     - 22.20
     - 19
     - 5
     - other (multiplier)
   * - u_fft.u_twiddle4.twiddle_im[2]
     - u_fft.u_twiddle4.u_multiplier.prod_ri[23]
     - 22.51
     - 20
     - 5
     - other (multiplier)
   * - u_fft.u_twiddle4.twiddle_im[2]
     - u_fft.u_twiddle4.u_multiplier.prod_ii[23]
     - 25.63
     - 20
     - 2
     - other (multiplier)
   * - u_fft.u_twiddle4.twiddle_im[2]
     - u_fft.u_twiddle4.u_multiplier.prod_ii[30]
     - 25.72
     - 22
     - 2
     - other (multiplier)
   * - u_fft.u_twiddle4.twiddle_im[2]
     - u_fft.u_twiddle4.u_multiplier.prod_ri[22]
     - 26.54
     - 19
     - 5
     - other (multiplier)
   * - u_fft.u_twiddle4.twiddle_im[2]
     - u_fft.u_twiddle4.u_multiplier.prod_ri[29]
     - 27.20
     - 23
     - 3
     - other (multiplier)
   * - u_fft.u_twiddle4.twiddle_im[2]
     - u_fft.u_twiddle4.u_multiplier.prod_ri[30]
     - 28.86
     - 20
     - 4
     - other (multiplier)
   * - u_fft.u_twiddle4.twiddle_im[2]
     - u_fft.u_twiddle4.u_multiplier.prod_ri[19]
     - 29.82
     - 17
     - 5
     - other (multiplier)
   * - u_fft.u_twiddle4.twiddle_im[2]
     - u_fft.u_twiddle4.u_multiplier.prod_ri[27]
     - 30.38
     - 20
     - 3
     - other (multiplier)
   * - u_fft.u_twiddle4.twiddle_im[2]
     - u_fft.u_twiddle4.u_multiplier.prod_ii[31]
     - 32.02
     - 22
     - 3
     - other (multiplier)

.. list-table:: Five worst setup paths at SS, shift mode
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Logic
     - Buffers
     - Cause
   * - core_rst_n
     - u_framer.g_antenna[1].word_q[7]
     - 186.75
     - 3
     - 13
     - port (reset bound, 1.5 ns)
   * - core_rst_n
     - u_framer.g_antenna[0].word_q[7]
     - 187.39
     - 3
     - 13
     - port (reset bound)
   * - core_rst_n
     - u_framer.g_antenna[1].word_q[2]
     - 212.29
     - 3
     - 13
     - port (reset bound)
   * - core_rst_n
     - u_framer.g_antenna[1].word_q[1]
     - 212.69
     - 3
     - 13
     - port (reset bound)
   * - core_rst_n
     - u_framer.g_antenna[1].word_q[0]
     - 213.25
     - 3
     - 13
     - port (reset bound)

Sign-off reads +195.8 ps on the first of these.

.. list-table:: Ten worst hold paths at FF (func and shift time each of them alike)
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Logic
     - Buffers
     - Cause
   * - s_axil_araddr[11]
     - u_axil.ar_addr[11]
     - 7.47
     - 0
     - 4
     - port
   * - s_axil_araddr[9]
     - u_axil.ar_addr[9]
     - 7.53
     - 0
     - 4
     - port
   * - s_axil_araddr[8]
     - u_axil.ar_addr[8]
     - 7.72
     - 0
     - 4
     - port
   * - s_axil_araddr[10]
     - u_axil.ar_addr[10]
     - 7.81
     - 0
     - 4
     - port
   * - s_axil_araddr[5]
     - u_axil.ar_addr[5]
     - 7.99
     - 0
     - 3
     - port
   * - s_axil_araddr[3]
     - u_axil.ar_addr[3]
     - 8.08
     - 0
     - 3
     - port
   * - s_axil_araddr[4]
     - u_axil.ar_addr[4]
     - 8.57
     - 0
     - 4
     - port
   * - s_axil_araddr[7]
     - u_axil.ar_addr[7]
     - 9.01
     - 0
     - 4
     - port
   * - u_framer.g_antenna[2].even_q[31]
     - u_framer.g_antenna[2].odd_q[4] (SI)
     - 9.50
     - 0
     - 0
     - other (scan link)
   * - u_rotator.u_cmul.prod_rr[1]
     - u_rotator.u_cmul.prod_rr[0] (SI)
     - 9.86
     - 0
     - 0
     - other (scan link)

Sign-off's own worst hold paths at FF are the same port paths, s_axil_araddr[11] and [9] to u_axil.ar_addr at
+7.1 ps, then the scan link into u_framer.g_antenna[2].odd_q[4] at +9.5 ps; hold agrees with the layout tool's within
0.4 ps.

.. list-table:: Worst path of each cause, setup at SS in func mode and hold at FF
   :header-rows: 1

   * - Cause
     - Paths
     - Setup (ps)
     - Worst setup path
     - Hold (ps)
   * - SRAM read to butterfly
     - 132
     - 65.85
     - stage 3 delay line rdata_out[0] to u_fft.u_stage3.pipe_feed[2]
     - not among the 3,241 worst hold endpoints
   * - Turns the notch's corner
     - 121
     - 48.35
     - u_fft.u_stage2.pipe_output[17] to u_fft.u_twiddle1.u_multiplier.prod_ir[30]
     - not among them
   * - Context fan-out to extractor, rotator and IFFT
     - 59
     - 444.05
     - u_regs.active[0][0] to u_extractor.next_last
     - not among them
   * - Crossing between core_clk and axil_clk
     - 163
     - 148.12
     - u_axil.req_write to u_regs.read_window[11]
     - 27.02
   * - Port
     - 227
     - 106.47
     - m_axis_tready to u_egress.fill[2]
     - 7.47
   * - Other
     - 3,508
     - 22.20
     - the twiddle multiplier of the fourth FFT stage
     - 9.50

The specification's two known risks:

* The sliced datapath turning the notch's corner while each SRAM read reaches its butterfly in one cycle. The worst
  SRAM read to a butterfly register is +65.9 ps (stage 3's delay line to its butterfly feed), and the worst path
  that turns the corner is +48.4 ps (stage 2's output to the first twiddle multiplier). Neither is the worst path
  of the block, which is a twiddle multiplier inside one FFT stage.
* The context registers' fan-out. The worst path from a context register to the extractor, rotator or IFFT is
  +444.1 ps (u_regs.active[0][0] to u_extractor.next_last), and to any load +361.4 ps: the contexts are read once
  per subband start into a context record, so their fan-out sits on paths with most of a cycle to spare.

Project checks
==============

After the run, the checks that ``make signoff`` runs after sign-off ran on the same layout:

::

    clock-report: ss core_clk insertion 248.0 to 275.2 ps, mean 259.8, skew 27.2 ps; 404 port registers within 11.8 ps of the mean
    clock-report: ss axil_clk insertion 265.4 to 268.5 ps, mean 266.8, skew 3.1 ps; 94 port registers within 1.7 ps of the mean
    clock-report: ff core_clk insertion 150.4 to 168.1 ps, mean 158.7, skew 17.7 ps; 404 port registers within 5.8 ps of the mean
    clock-report: ss core_clk worst clock slew 45.9 ps against 60.0 ps
    clock-report: func PASS, shift PASS
    vt-share: SLVT 15.8% of 57926 cells, within 28%; PASS
    scan-shift: 16 chains, 12811 flops, 0 mismatches in each chain; PASS
    reset-x: 12 control outputs watched for 64 cycles after release, 0 unknown values; PASS
    backend-selftest: 6 passed, 0 failed (each check failed as expected on its bad copy)
    slice-report: 100.0% within 1.0 um (at least 95%), 0 beyond 3.0 um (none allowed), 0 missing; pass
    check-floorplan: 16 chains, 12811 scan flops, core chains of 847 to 848; pass

The scan shift check ran on the chains in leaf order (build/flow/cts/scan_chains.json). The floorplan and scan check
first failed on this layout ("no M4 blockage covers the notch"): it asked for one blockage over the whole notch on
each layer, and the pin windows split the M4 blockages. It now asks that the blockages of each layer together cover
the notch, but for a window no deeper and no wider than the clearance before each pin end on the notch's edge; it
passes on the final and the placed layouts, and fails on the final layout when the clearance that it allows is
narrower than the flow's (0.048 um: "the M4 blockages leave (142.182, 73.800) to (142.230, 73.824) of the notch
open").

Hand-off views
==============

``make views`` wrote the ten views and their manifest, and ``make views-readback`` read them back in fresh sessions:

* Views present, as ``build/flow/views/manifest.tsv`` lists them with stage, size and sha256: GDS, LEF, netlist,
  SS and FF Liberty, SS and FF SPEF, func and shift SDC, and the slice table. Neither SDC holds a driving cell, and
  each Liberty model was written in a session that had only its own corner's 12 libraries loaded.
* The two SPEF files hold 62,852 nets and 83.24 pF each and agree net by net: the kit has one set of extraction
  rules.
* The layout tool, with the kit's LEFs, the block's LEF and both models, placed the block (class BLOCK, 218.7 x
  145.8 um, 31,886.46 um\ :sup:`2`) at (20, 20) um in a die of 258.7 x 185.8 um. The LEF has 247 signal pins, 170 on
  M5 and 77 on M4, and the supplies VDD and VSS; the LEF's pins and each model's ports agree with the netlist's 247
  port bits. Each model has 126 setup, 124 hold and 200 clock-to-output arcs and no combinational arc (every port is
  registered); clock-to-output runs from 347.9 to 559.4 ps at SS and from 202.5 to 324.1 ps at FF, 0.56 to 0.62 of
  the SS value, so the fast model holds fast delays.
* The timer (OpenSTA 3.1.0) read the netlist, each corner's parasitics and each mode's constraints in a session of
  its own, with copies of the kit's sequential views without the clock gates' arc condition. On the views' SPEF
  every net with loads is annotated (62,852 of 62,899 nets; the 47 others drive nothing). On sign-off's SPEF, which
  leaves out the wires of the 17 unread inputs, those ports are listed and the rest is annotated.

::

    func ss setup:  sign-off 38.27 ps; timer on sign-off's parasitics 38.27 (+0.00); on the views' 29.07 (-9.20)
    func ss hold:   sign-off 28.74 ps; timer on sign-off's parasitics 29.43 (+0.69); on the views' 28.39 (-0.35)
    shift ss setup: sign-off 195.79 ps; timer on sign-off's parasitics 196.28 (+0.49); on the views' 210.39 (+14.60)
    shift ss hold:  sign-off 28.74 ps; timer on sign-off's parasitics 29.43 (+0.69); on the views' 28.39 (-0.35)
    func ff setup:  sign-off 268.75 ps; timer on sign-off's parasitics 271.70 (+2.95); on the views' 274.96 (+6.21)
    func ff hold:   sign-off 7.07 ps; timer on sign-off's parasitics 7.47 (+0.40); on the views' 6.75 (-0.32)
    shift ff setup: sign-off 620.13 ps; timer on sign-off's parasitics 623.08 (+2.95); on the views' 632.18 (+12.05)
    shift ff hold:  sign-off 7.07 ps; timer on sign-off's parasitics 7.47 (+0.40); on the views' 6.75 (-0.32)
    readback: pass

On sign-off's parasitics the netlist and constraints repeat sign-off's slack within 3 ps (tolerance 5 ps); what is
left comes from the port budgets' reference register, which the views' constraints name as the layout tool chose it
and sign-off chooses anew. On the views' own parasitics the slack moves by up to 14.6 ps (tolerance 15 ps), the
difference between the layout tool's extraction and sign-off's. An earlier draft of the readback timed shift mode
with the kit's sequential views as they are: the reset paths of the gated registers vanished (no path from
core_rst_n at all) and shift setup read +326 ps; the clock gates' arc condition is the cause, as the integration
notes explain. The readback was seen failing on a copy of the LEF with the s_axis_tvalid pin removed ("LEF lacks 1
ports of the netlist: s_axis_tvalid", session stopped early).
