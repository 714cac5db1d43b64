====
Runs
====

Each row is one run of the flow or of sign-off that decided something. WNS and TNS are setup slack at the slow corner
(SS, 0.63 V, 100 C) on core_clk, hold is the worst hold slack over the corners, and area is standard-cell area
without macros. The records beside this table give the paths and the fixes.

RTL freeze: the RTL is frozen at its content of commit 215a2b6, the last commit that changed rtl/. Runs s2 and
later ran on it. The frozen design has 52,383 synthesized cells; the layout of run s5 places 57,926 (63,259 before
closure, in s2), in a die of 218.7 x 145.8 um with the notch from (142.182, 72.9) um, sized at 54.1% of the core L
(see the plan's Outline section). The die area is a goal of the limits from run s4 on.

Release 1.1 is release 1.0's routed database with ECO 1 applied (runs e1 and later). Its RTL, testbench and
constraints are those of 1.0 with the patches in eco/ applied.

Runs g1 and later are the 900 ps grade (release 2.0), a new implementation of release 1.1's function from RTL with
core_clk at 0.9 ns. Their WNS is at 0.9 ns. Runs w0 and later are release 2.1, the grade's power recovery, on the same
period and outline. Runs v1 and x1 and later are release 2.2, ECO 2 on release 2.1's routed database: v1 is the
WINDOW reset sweep on 2.1's RTL, and v2 the views' readback study. Run v3 is the views' readback of release 3.0 with
an independent extraction. Run d1 measures the cell density of release 2.2's placed database, ahead of release 3.0's
smaller outline, and run q1 is the equivalence check's negative control on release 2.2's layout.

Runs y1 and later are release 3.0, the 900 ps grade implemented again from RTL in the compact outline: y1 to y6 are
its layouts (y7's final DEF is y6's; y8 is release 3.0's), z1 and z4 their whole sign-offs, z5 the release run, z6 the fresh-clone rebuild and c2 CI; z2 was a release run on
y6's layout that y8 superseded, and a1 the rebuild of release 2.2 in a fresh clone with no locked files beside it.

Runs k1 and later are release 3.1, which adds the 32-context derivative kura_fcrx_c32 beside release 3.0's kura_fcrx:
k1 and k2 are the derivative's layouts (k2 is release 3.1's), m1 and m3 their whole sign-offs, m2 kura_fcrx's whole
sign-off at HEAD with the changed testbench, a2 the rebuild of release 3.0 in a fresh clone with no locked files
beside it, h1 the readback of both products' views, t1 CI for both products, n1 the release runs and n2 the
fresh-clone rebuild of release 3.1. Their WNS is at 0.9 ns.

Runs u1 and later are release 3.2, which derates the SRAM views' setup and hold checks by 10%: u1 is the SRAM input
check on release 3.1's layouts and both products' new layouts under the new constraints, u2 and u3 their whole
sign-offs, u4 the release runs, u5 the readback of both products' views, u6 the fresh-clone rebuild of release 3.2
and u7 its CI. Their WNS is at 0.9 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 9 9 9 9 8 10 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - p1
     - 8b131b1
     - detail placement, ideal clocks
     - -44.3
     - -231
     - not timed
     - not run
     - not run
     - 8,858 (as scan flops)
     - :doc:`p1_first_placement`
   * - r1
     - 73ae71f
     - routed, ECO, GDS
     - +20.6
     - 0
     - +9.9 (FF)
     - 0
     - 140 (router's own check), 0 (sign-off)
     - 9,900
     - :doc:`r1_first_layout`
   * - s1
     - 73ae71f
     - whole sign-off on r1
     - +29.7
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 9,900
     - :doc:`s1_first_signoff`
   * - i1
     - 8f4a23e
     - routed; sign-off power, ir, grid, routing, drc, slack
     - +41.2
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 9,900
     - :doc:`i1_power_grid`
   * - s2
     - 2e03e5a
     - rebuilt from empty; whole sign-off, SIGNOFF PASS
     - +48.1
     - 0
     - +8.7 (FF)
     - 0
     - 140 (router's own check), 0 (sign-off)
     - 9,948
     - :doc:`s2_signoff_pass`
   * - func3
     - c4b450b
     - sign-off's function checks and record
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`s2_signoff_pass`
   * - c1
     - 883552c
     - the project's checks on bad inputs
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`checks_selftest`
   * - d1
     - 883552c
     - sign-off's DRC with seeds 1 to 4 on the s2 layout
     - not run
     - not run
     - not run
     - not run
     - 0 in each
     - not run
     - :doc:`s2_signoff_pass`
   * - s3
     - 60e18a4
     - make signoff from a fresh clone, SIGNOFF PASS
     - +48.1
     - 0
     - +8.7 (FF)
     - 0
     - 0 (sign-off)
     - 9,948
     - :doc:`s3_clean_rebuild`
   * - l1
     - b561474 (trial)
     - route stopped: 105 router markers at the notch
     - not reached
     - not reached
     - not reached
     - 0
     - 105 (router's own check)
     - not reached
     - :doc:`l1_closure_layouts`
   * - l2
     - b561474
     - routed, ECO, views; chains by leaf, scan_en bound
     - +36.7 (ECO)
     - 0
     - +9.9 (FF, ECO)
     - 0
     - 0 (router's own check)
     - not read
     - :doc:`l1_closure_layouts`
   * - l3
     - d88f34f
     - routed, ECO, views; hold margins 5 ps
     - +42.3 (ECO)
     - 0
     - +10.0 (FF, ECO)
     - 0
     - 0 (router's own check)
     - not read
     - :doc:`l1_closure_layouts`
   * - s4
     - d88f34f
     - whole sign-off on l3, SIGNOFF FAIL (routing)
     - +63.4
     - 0
     - +10.0 (FF)
     - 0
     - 5 (sign-off's routing check)
     - 9,569
     - :doc:`l1_closure_layouts`
   * - l4
     - ca33750
     - routed, ECO, views; windows at the pin ends
     - +11.3 (ECO)
     - 0
     - +8.1 (FF, ECO)
     - 0
     - 0 (router's own check)
     - 9,524
     - :doc:`l1_closure_layouts`
   * - s5
     - ca33750
     - whole sign-off on l4, SIGNOFF PASS
     - +38.3
     - 0
     - +7.1 (FF)
     - 0
     - 0 (sign-off), 0 (router's own check)
     - 9,524
     - :doc:`s5_closure_signoff`
   * - s6
     - 79dd1d8
     - release run, signoff --release, SIGNOFF PASS
     - +38.3
     - 0
     - +7.1 (FF)
     - 0
     - 0 (sign-off)
     - 9,524
     - :doc:`s6_release`
   * - s7
     - 79dd1d8
     - make signoff in a fresh clone, SIGNOFF PASS, same DEF
     - +38.3
     - 0
     - +7.1 (FF)
     - 0
     - 0 (sign-off)
     - 9,524
     - :doc:`s6_release`
   * - e1
     - 9a1a1aa
     - ECO 1 on 1.0's routed database: 8 pin moves, 8 nets routed again, GDS
     - +11.3 (layout tool)
     - 0
     - +8.1 (FF, layout tool)
     - 0
     - 0 (router's own check)
     - 9,524
     - :doc:`e1_eco1`
   * - s8
     - 9a1a1aa
     - whole sign-off of release 1.1, SIGNOFF PASS
     - +38.3
     - 0
     - +7.1 (FF)
     - 0
     - 0 (sign-off)
     - 9,524
     - :doc:`e1_eco1`
   * - s9
     - e4f2c6c
     - release run of release 1.1, signoff --release, SIGNOFF PASS
     - +38.3
     - 0
     - +7.1 (FF)
     - 0
     - 0 (sign-off)
     - 9,524
     - :doc:`e1_eco1`
   * - s10
     - e4f2c6c
     - make signoff in a fresh clone, releases 1.0 and 1.1, SIGNOFF PASS twice, same DEF files
     - +38.3
     - 0
     - +7.1 (FF)
     - 0
     - 0 (sign-off)
     - 9,524
     - :doc:`e1_eco1`
   * - g1
     - 066e0d0
     - 900 ps grade, first count: release 1.1's RTL at 0.9 ns, detail placement, ideal clocks
     - -133.0
     - -23,140
     - not timed
     - not run
     - not run
     - 8,971 (as scan flops)
     - :doc:`g1_first_count`
   * - g2
     - ddc052f, 2487b41
     - 900 ps grade: the grade's RTL and floorplan, detail placement, ideal clocks (RTL freeze)
     - -26.1
     - -88
     - not timed
     - not run
     - not run
     - 9,703 (as scan flops)
     - :doc:`g2_grade_rtl`
   * - g3
     - bea3de4
     - 900 ps grade, first layout to GDS; sign-off FAIL on the power workload's name and the missing record
     - +65.8
     - 0
     - +9.5 (FF)
     - 0
     - 0 (router), 0 (sign-off)
     - 10,353
     - :doc:`g3_first_layout`
   * - g4
     - bea3de4
     - whole sign-off of g3's layout with --record, SIGNOFF PASS
     - +65.8
     - 0
     - +9.5 (FF)
     - 0
     - 0 (sign-off)
     - 10,353
     - :doc:`g4_grade_signoff`
   * - g5
     - a7bd232
     - release run of the grade, SIGNOFF PASS, nothing open, record 18 of 18
     - +65.8
     - 0
     - +9.5 (FF)
     - 0
     - 0 (sign-off)
     - 10,353
     - :doc:`g4_grade_signoff`
   * - g6
     - a7bd232
     - make signoff in a fresh clone, SIGNOFF PASS and every project check, same DEF
     - +65.8
     - 0
     - +9.5 (FF)
     - 0
     - 0 (sign-off)
     - 10,353
     - :doc:`g4_grade_signoff`
   * - g7
     - f3ae801
     - release run with the readback's row in signoff/pending, SIGNOFF PASS, record 18 of 18
     - +65.8
     - 0
     - +9.5 (FF)
     - 0
     - 0 (sign-off)
     - 10,353
     - :doc:`g4_grade_signoff`
   * - g9
     - 32aa066
     - release run of the release commit, SIGNOFF PASS, nothing open, record 18 of 18
     - +65.8
     - 0
     - +9.5 (FF)
     - 0
     - 0 (sign-off)
     - 10,353
     - :doc:`g4_grade_signoff`
   * - g8
     - 32aa066
     - make signoff and make views-readback in a fresh clone, SIGNOFF PASS, every project check and the readback
     - +65.8
     - 0
     - +9.5 (FF)
     - 0
     - 0 (sign-off)
     - 10,353
     - :doc:`g4_grade_signoff`
   * - w0
     - 32aa066
     - power table of run g9's power check (release 2.0's baseline, 111.01 mW)
     - +65.8
     - 0
     - +9.5 (FF)
     - 0
     - 0 (sign-off)
     - 10,353
     - :doc:`w0_power_baseline`
   * - w1
     - d4ccb10
     - gated SRAM clock pins, flow to the ECO stage; sign-off's power check alone, 88.43 mW
     - +25.4 (layout tool)
     - 0
     - +10.3 (FF, layout tool)
     - 0
     - 0 (router)
     - not read
     - :doc:`w1_first_gated_layout`
   * - w2
     - 84e166c
     - flow to the ECO stage with the timing loops' gates
     - +25.6 (layout tool)
     - 0
     - +9.1 (FF, layout tool)
     - 0
     - 0 (router)
     - not read
     - :doc:`w2_gated_layouts`
   * - w3
     - 00dc215
     - whole sign-off on w2, SIGNOFF FAIL (rtl check could not read two-clock arrays), 87.79 mW
     - +40.5
     - 0
     - +8.6 (FF)
     - 0
     - 0 (sign-off)
     - 10,405
     - :doc:`w2_gated_layouts`
   * - w4
     - ddbe0af
     - flow to the ECO stage with the arrays split; one SRAM pin at 67.6 ps of lead
     - +25.6 (layout tool)
     - 0
     - +9.1 (FF, layout tool)
     - 0
     - 0 (router)
     - not read
     - :doc:`w2_gated_layouts`
   * - w5
     - b5d202d
     - flow to the ECO stage, SRAM tree ahead of the root buffer, every SRAM pin within 80 +/- 10 ps
     - +24.8 (layout tool)
     - 0
     - +7.1 (FF, layout tool)
     - 0
     - 0 (router)
     - 10,421
     - :doc:`w2_gated_layouts`
   * - w6
     - f82edd0
     - whole sign-off on w5 with --record, SIGNOFF PASS, 87.84 mW
     - +39.0
     - 0
     - +6.9 (FF)
     - 0
     - 0 (sign-off)
     - 10,421
     - :doc:`w6_power_signoff`
   * - w7
     - ac855f7
     - release run of the release commit, SIGNOFF PASS, 29 passed, nothing open, record 18 of 18
     - +39.0
     - 0
     - +6.9 (FF)
     - 0
     - 0 (sign-off)
     - 10,421
     - :doc:`w7_release`
   * - w8
     - ac855f7
     - make signoff and make views-readback in a fresh clone, SIGNOFF PASS, every project check and the readback, same DEF
     - +39.0
     - 0
     - +6.9 (FF)
     - 0
     - 0 (sign-off)
     - 10,421
     - :doc:`w7_release`
   * - v3
     - bf71457
     - make views-readback with the layout tool's independent extraction as a third comparison, on release 3.0's views and final layout against its sign-off: 24 of 24, largest difference 3.40 ps on the views' SPEF and 7.59 ps on the independent extraction (+10.9% capacitance); fails with its tolerance planted at 0.1 ps
     - +36.8
     - 0
     - +8.0 (FF)
     - 0
     - 0 (sign-off)
     - not read
     - :doc:`v3_views_readback_independent`
   * - v2
     - f2dabe0
     - make views and make views-readback on w5's layout against w6: the views' SPEF equals sign-off's, readback 16 of 16, largest difference 1.05 ps (12.54 ps before)
     - +39.0
     - 0
     - +6.9 (FF)
     - 0
     - 0 (sign-off)
     - 10,421
     - :doc:`v2_views_readback`
   * - v1
     - 5531c72
     - WINDOW reset sweep in the simulator and Verilator: fails on 2.1's RTL at 32 of 208 points, passes on ECO 2's copy
     - not timed
     -
     -
     -
     -
     -
     - :doc:`v1_window_sweep_21`
   * - x1
     - 1ebd4d2
     - ECO 2 stage on w5's routed database: 10 cells added, 8 nets of 2.1 routed again, 0 router markers, 51 s
     - +24.8
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 10,423
     - :doc:`x1_eco2_stage`
   * - x2
     - 317b724
     - sign-off of the ECO configuration with --record, SIGNOFF PASS, 29 passed, cells_added 10, nets_rerouted 18; every project check
     - +39.0
     - 0
     - +6.9 (FF)
     - 0
     - 0 (sign-off)
     - 10,423
     - :doc:`x2_eco2_signoff`
   * - x3
     - 317b724
     - release run of the ECO configuration, SIGNOFF PASS, 30 passed, nothing open, record 18 of 18
     - +39.0
     - 0
     - +6.9 (FF)
     - 0
     - 0 (sign-off)
     - 10,423
     - :doc:`x3_release`
   * - x4
     - 317b724
     - make signoff and make views-readback in a fresh clone with the locked files beside it: 2.1 and 2.2 SIGNOFF PASS, lock checks pass, every project check and both readbacks, same DEF files
     - +39.0
     - 0
     - +6.9 (FF)
     - 0
     - 0 (sign-off)
     - 10,423
     - :doc:`x3_release`
   * - d1
     - edb3a52
     - density study of 2.2's placed database
     - not run
     - not run
     - not run
     - not run
     - not run
     - 9,906 (detailed placement), 10,423 (final DEF)
     - :doc:`d1_density_22`
   * - q1
     - 7aae979
     - equivalence check's negative controls on x1's layout: planted faults refuted at s_axil_arready (netlist) and s_axil_awready (RTL) in 292 s and 295 s; clean inputs fail
     - +39.0
     - 0
     - +6.9 (FF)
     - 0
     - 0 (sign-off)
     - 10,423
     - :doc:`q1_equivalence_control`
   * - y1
     - 522d728
     - compact outline, routed with 2.2's macro step: detailed routing left 258 markers at stage 1's pin column
     - +24.9 (global routes, repaired)
     - 0
     - +7.9 (FF)
     - 0
     - 258 (router's own check)
     - 9,870 (placed)
     - :doc:`y1_compact_layouts`
   * - y2
     - not committed
     - pin columns centred on an M5 track: 387 markers at stage 1's pins
     - +24.6 (global routes, repaired)
     - 0
     - +7.3 (FF)
     - 0
     - 387 (router's own check)
     - not read
     - :doc:`y1_compact_layouts`
   * - y3
     - not committed
     - every pin column between two tracks: 1 marker, the back-to-back framer pair 0.040 um apart
     - not read
     - not read
     - not read
     - 0
     - 1 (router's own check)
     - not read
     - :doc:`y1_compact_layouts`
   * - y4
     - 7002f39
     - routed clean; SRAM clock leads 68.6 to 77.4 ps at SS, under the window
     - +36.2
     - 0
     - +6.9 (FF)
     - 0
     - 0 (router's own check)
     - not read
     - :doc:`y1_compact_layouts`
   * - y5
     - 2ef9a25
     - SLVT SRAM tree: leads 80.1 to 86.3 ps; routed clean
     - +32.3
     - 0
     - +6.7 (FF)
     - 0
     - 0 (router's own check)
     - not read
     - :doc:`y1_compact_layouts`
   * - y6
     - a064b99
     - y5's layout with the settings' reasons and the router's guides; finished, ECO, views
     - +32.3
     - 0
     - +6.7 (FF)
     - 0
     - 0 (router's own check)
     - 10,290 (sign-off)
     - :doc:`y1_compact_layouts`
   * - y7
     - 6a38b6d
     - trunk sizing step: 82 buffers one size smaller would give 46.0 ps of skew, so undone; final DEF y6's bit for bit
     - +32.3
     - 0
     - +6.7 (FF)
     - 0
     - 0 (router's own check)
     - 10,290 (sign-off of y6)
     - :doc:`y1_compact_layouts`
   * - z1
     - 6a87b0a
     - whole sign-off of release 3.0 on y6 with --record: SIGNOFF PASS, 28 passed; every project check
     - +36.8
     - 0
     - +8.0 (FF)
     - 0
     - 0 (sign-off)
     - 10,290
     - :doc:`z1_signoff`
   * - a1
     - 317b724
     - release 2.2 rebuilt (make eco2) in a fresh clone with no locked files beside it: 2.1's and 2.2's DEF bit for bit, lock check not applicable
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - :doc:`z1_signoff`
   * - y8
     - 9c023d1
     - setup repair after placement: placed +15.3 ps at SS (TNS 0); routed clean; release 3.0's layout
     - +35.0
     - 0
     - +7.9 (FF, after the timing ECO)
     - 0
     - 0 (router's own check)
     - 10,305 (sign-off)
     - :doc:`y1_compact_layouts`
   * - z2
     - a5543a5
     - release run on y6's layout (--release): SIGNOFF PASS, 29 passed, record 18 of 18; superseded by y8's layout
     - +36.8
     - 0
     - +8.0 (FF)
     - 0
     - 0 (sign-off)
     - 10,290
     - :doc:`z1_signoff`
   * - z4
     - 9cc79ad
     - whole sign-off of y8's layout with --record: SIGNOFF PASS, 28 passed; every project check
     - +41.9
     - 0
     - +7.9 (FF)
     - 0
     - 0 (sign-off)
     - 10,305
     - :doc:`z4_signoff`
   * - v4
     - b3204cd
     - views' readback of y8's layout against z4: 24 of 24 comparisons pass, largest 0.84 ps (a, b) and 7.09 ps (c, independent extraction)
     - +41.9
     - 0
     - +7.9 (FF)
     - 0
     - 0 (sign-off)
     - 10,305
     - :doc:`v4_views_readback_30`
   * - z5
     - 96622d4
     - release run of release 3.0 (--release): SIGNOFF PASS, 29 passed, record 18 of 18, nothing open
     - +41.9
     - 0
     - +7.9 (FF)
     - 0
     - 0 (sign-off)
     - 10,305
     - :doc:`z5_release`
   * - z6
     - 96622d4
     - make signoff and make views-readback in a fresh clone with the locked files beside it: same DEF bit for bit, SIGNOFF PASS, every project check, both negative controls, readback
     - +41.9
     - 0
     - +7.9 (FF)
     - 0
     - 0 (sign-off)
     - 10,305
     - :doc:`z5_release`
   * - c2
     - 96622d4
     - CI from a fresh clone with an empty HOME: passed in 15 min 2 s
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - :doc:`z5_release`
   * - k1
     - 1d6def0
     - kura_fcrx_c32: synthesis (62,925 cells, 64.69% of the core L) to views; placed +20.1 ps with ideal clocks; SRAM clock lead 68.6 ps at SS on the routed layout, under its window
     - +43.9 (routed, own extraction)
     - 0
     - +7.1 (FF)
     - 0 (22.1% of the tracks)
     - 0 (router)
     - 11,428
     - :doc:`k1_c32_layouts`
   * - m1
     - 4276e24
     - whole sign-off of k1: every check passed but the record, which had no row for the derivative
     - +47.4
     - 0
     - +8.4 (FF)
     - 0
     - 0 (sign-off)
     - 11,428
     - :doc:`m1_c32_signoff`
   * - m2
     - 4276e24
     - kura_fcrx (release 3.0's layout, DEF 2cd5a823...) signed at HEAD with --record: SIGNOFF PASS, 28 checks, the figures of z4
     - +41.9
     - 0
     - +7.9 (FF)
     - 0
     - 0 (sign-off)
     - 10,305
     - :doc:`m1_c32_signoff`
   * - k2
     - e880a3c
     - kura_fcrx_c32 with the SRAM clock leads kept 5 ps inside their window and the ECO's reroute of marked nets: leads 71.8 to 82.9 ps at SS, every project check passing
     - +27.6 (routed, own extraction)
     - 0
     - +9.0 (FF)
     - 0
     - 0 (router)
     - 11,415
     - :doc:`k1_c32_layouts`
   * - m3
     - e880a3c
     - whole sign-off of k2 with --record: SIGNOFF PASS, 28 checks, 87.95 mW, 68,694 placed cells
     - +36.0
     - 0
     - +8.1 (FF)
     - 0
     - 0 (sign-off)
     - 11,415
     - :doc:`m1_c32_signoff`
   * - a2
     - 96622d4
     - make signoff of v3.0 in a fresh clone with no locked files beside it: lock check not applicable, SIGNOFF PASS, final DEF equal to 3.0's bit for bit
     - +41.9
     - 0
     - +7.9 (FF)
     - 0
     - 0 (sign-off)
     - 10,305
     - :doc:`n1_release_31`
   * - h1
     - bd04a66
     - make views-readback of both products: 24 of 24 comparisons each; largest 0.84 and 7.09 ps (kura_fcrx), 1.51 and 8.19 ps (kura_fcrx_c32)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - :doc:`n1_release_31`
   * - t1
     - a5789e4
     - CI for both products from a fresh clone with an empty HOME on a quiet machine: passed in 12 min 28 s
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - :doc:`n1_release_31`
   * - n1
     - 8512476
     - release runs of both products started together: kura_fcrx SIGNOFF PASS (29, record 19 of 19); the derivative's run killed by the out-of-memory handler after 15 min
     - +41.9
     - 0
     - +7.9 (FF)
     - 0
     - 0 (sign-off)
     - 10,305
     - :doc:`n1_release_31`
   * - n1
     - cbdef61
     - release runs of release 3.1, 24 min apart: SIGNOFF PASS for kura_fcrx and kura_fcrx_c32, 29 passed each, record 19 of 19, nothing open
     - +41.9; +36.0
     - 0
     - +7.9; +8.1 (FF)
     - 0
     - 0 (sign-off)
     - 10,305; 11,415
     - :doc:`n1_release_31`
   * - n2
     - cbdef61
     - make signoff and make views-readback in a fresh clone with the locked files beside it: both final DEFs bit for bit, SIGNOFF PASS for both, every project check, both negative controls each, readback
     - +41.9; +36.0
     - 0
     - +7.9; +8.1 (FF)
     - 0
     - 0 (sign-off)
     - 10,305; 11,415
     - :doc:`n1_release_31`
   * - u1
     - 1057f86
     - make sram-checks on release 3.1's layouts (fails with the old constraints, passes with the new: hold at SRAM inputs +11.5 and +11.0 ps at FF); both products laid out again under the new constraints, route markers cleared by one reroute round on kura_fcrx
     - +46.9; +29.1 (the flow's extraction)
     - 0
     - +8.6; +8.3 (FF)
     - 0
     - 0 (router's own check)
     - 10,336; 11,493
     - :doc:`u1_sram_check_derate`
   * - u2
     - 1057f86
     - whole sign-off of kura_fcrx on u1 with --record: SIGNOFF PASS, 28 checks; project checks all passed
     - +51.4
     - 0
     - +9.0 (FF)
     - 0
     - 0 (sign-off)
     - 10,336
     - :doc:`u1_sram_check_derate`
   * - u3
     - 1057f86
     - whole sign-off of kura_fcrx_c32 on u1 with --record: SIGNOFF PASS, 28 checks; project checks all passed
     - +38.1
     - 0
     - +8.1 (FF)
     - 0
     - 0 (sign-off)
     - 11,493
     - :doc:`u1_sram_check_derate`
   * - u5
     - 679a1d3
     - make views-readback-product for both products on u1's views against u2 and u3: 24 of 24 comparisons each; largest 1.74 and 1.23 ps on sign-off's parasitics, 9.39 and 5.18 ps on the layout tool's
     - +51.4; +38.1
     - 0
     - +9.0; +8.1 (FF)
     - 0
     - 0 (sign-off)
     - 10,336; 11,493
     - :doc:`u1_sram_check_derate`
   * - u4
     - 1c02d09
     - release runs of release 3.2, 11 min apart: SIGNOFF PASS for kura_fcrx and kura_fcrx_c32, 29 passed each, record 19 of 19, nothing open
     - +51.4; +38.1
     - 0
     - +9.0; +8.1 (FF)
     - 0
     - 0 (sign-off)
     - 10,336; 11,493
     - :doc:`u4_release_32`
   * - u7
     - 1c02d09
     - .ci/run in a fresh clone with an empty HOME on a quiet machine: all steps passed in 13 min 7 s
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - :doc:`u4_release_32`
   * - u6
     - 1c02d09
     - make views, make signoff and make views-readback in a fresh clone with the locked files beside it and an empty HOME: both final DEFs bit for bit, SIGNOFF PASS for both (29 each), every project check, both negative controls each, readback 24 of 24 each
     - +51.4; +38.1
     - 0
     - +9.0; +8.1 (FF)
     - 0
     - 0 (sign-off)
     - 10,336; 11,493
     - :doc:`u4_release_32`
