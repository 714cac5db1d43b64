======================================
c1: the project's checks on bad inputs
======================================

Every check that the project wrote was run on inputs made bad on purpose, and each was seen to exit non-zero with
the message that names the fault. The bad inputs are made by ``tests/checks/selftest.py`` from copies of the build's
own files (the placed DEF, ``scan_chains.json``, ``slice_sites.tsv``, the constraints, the settings, the committed
testbench cases, the final netlist and database), so nothing that is committed or built is changed. A check that
passes on its bad input, or fails with another message, fails the self-test.

You run the cases with two targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Needs
     - Cases
     - Run in
     - Time
   * - ``make check-selftest``
     - ``7_scan_stitch.odb``, ``8_detail_place.def``, ``scan_chains.json``, ``slice_sites.tsv``
     - 11
     - ``make ci``
     - 39 s, 96 s with the layout tool at its own thread count
   * - ``make backend-selftest``
     - the final netlist and database
     - 4
     - ``make signoff``, after ``backend-checks``
     - 10 to 12 min, 8 to 9.5 of them for the scan simulation

Both write under ``$(BUILD)/selftest``. The layout-tool runs go through ``tests/checks/four_threads.tcl``, which holds
the thread count at 4. ``flow_checks.tcl`` reads ``build/flow/7_scan_stitch.odb`` and ``clock_report.tcl`` reads
``constraints/$mode.sdc`` by fixed paths, so each of their cases runs in a folder of its own that links the repository
and the database of ``$(BUILD)`` and holds its bad constraints.

These runs were made on the layout of commit 2e03e5a (the flow's files copied into this worktree's build folder) with::

    make check-selftest
    make backend-selftest

Failures seen
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 38

   * - Check
     - Case
     - Bad input
     - Failure line
   * - check_floorplan.py
     - macro-flipped
     - first macro turned to FS
     - ``FAIL u_bins.u_half0.u_macro has orientation FS, not R0 or MY``
   * - check_floorplan.py
     - macro-moved
     - first framer SRAM 10 um down
     - ``FAIL u_framer.g_antenna\[0\].u_buffer.u_macro is not on the north edge of the top arm``
   * - check_floorplan.py
     - port-wrong-edge
     - ``scan_en`` moved to (0, 50 um)
     - ``FAIL port scan_en at (0.00, 50.00) is not on the south edge``
   * - check_floorplan.py
     - chain-mixed-clocks
     - CLK of chain 1's first flop moved onto the net of chain 0's first flop
     - ``FAIL chain 1: u_loops.update_i[2]$_DFF_P_ is clocked by axil_clk, not core_clk``
   * - check_floorplan.py
     - chain-declared-clock
     - chain 1 listed on ``axil_clk`` in ``scan_chains.json``
     - ``FAIL chain 1 is on axil_clk, not core_clk``
   * - check_floorplan.py
     - signal-layer-m8
     - ``signal_layers M2-M8`` in a copy of ``flow/settings``
     - ``FAIL signal layers M2-M8 leave M1 to M7``
   * - slice_report.py
     - slices-moved
     - five slice bits 4 um east
     - ``99.9% within 1.0 um (at least 95%), 5 beyond 3.0 um (none allowed)``
   * - flow_checks.tcl
     - unmatched-query
     - ``set_false_path -from [get_ports s_axis_tkeep]`` added to ``func.sdc``
     - ``FAIL constraints/func.sdc: get_ports s_axis_tkeep matches nothing``
   * - flow_checks.tcl
     - output-delay-missing
     - output delays of ``s_axis_tready`` removed
     - ``FAIL constraints/func.sdc: unconstrained endpoints``
   * - flow_checks.tcl
     - input-delay-missing
     - input delays of ``m_axis_tready`` removed
     - ``FAIL constraints/func.sdc: input m_axis_tready has no input delay``
   * - model/test_model.py
     - expected-changed
     - first digit of ``workload/expected.hex`` changed in a copy of ``tests/cases``
     - ``AssertionError: .../workload/expected.hex differs from the generator``
   * - scan_shift
     - chains-swapped
     - SI of the middle flops of chains 1 and 2 swapped
     - ``chain 1: 847 flops, 858 bits compared, 439 mismatches`` (877 in all)
   * - reset_x
     - bvalid-reset-tied
     - synchronized reset tied to 1 at the D logic of ``u_axil.bvalid_q``
     - ``after release cycle 3: s_axil_bvalid is x``
   * - vt_share.tcl
     - slvt-database
     - every second LVT cell swapped to SLVT in a copy of the final database
     - ``SLVT 56.2% of 63259 cells, over 28%``
   * - check_floorplan.py
     - si-inverted
     - on the routed DEF, an inverter that drives a scan input turned into a buffer
     - ``FAIL chain 13: SI of u_rotator.pipe_align6[21]$_DFF_P_ comes from ('inverted', ...)``
   * - clock_report.tcl
     - slew-limit-tightened
     - clock-path slew limit 20 ps instead of 60 ps in a copy of ``clocks.sdc``
     - ``34321 clock pins over their slew limit``

The model case runs only ``cases_are_current`` of ``model/test_model.py``, pointed at the perturbed copy. The other
model checks compare the model with NumPy and with fixed bounds, and have no committed expected file to perturb.

Limits and gaps
---------------

``vt_share.tcl`` holds its 28% limit in the script, so the case uses a database copy (27,711 of 55,423 LVT cells
swapped by ``tests/checks/slvt_database.tcl``) rather than a lower limit.

``clock_report.tcl`` judges only the clock-path slew against the constraints' limit and a missing limit. Insertion
and skew are printed and never fail it, so they have no case.

The first round showed that a copy of ``func.sdc`` without the input delays of ``m_axis_tready`` passed
``flow_checks.tcl``, because ``check_setup -unconstrained_endpoints`` looks at endpoints and the registers behind that
input are still timed by their clock. The script now also lists the inputs that ``check_setup -no_input_delay``
reports and fails on any that no ``set_max_delay -from`` bounds (the asynchronous resets are bounded that way). The
case input-delay-missing was added and fails as shown, and the committed constraints still pass in all three modes.
The other checks were not changed.

The testbench runs in the simulator
-----------------------------------

``make bench-runs`` (``scripts/bench_runs.py``) runs the twelve plusargs lines of design.json in the simulator and
passes a run only when its last line is ``BENCH PASS``. All twelve passed on commit 82736f5 in 5 s. With
``--plusargs "+cases=DIR"`` pointing at a copy of ``tests/cases`` in which the last digit of beat 99 of
``workload/expected.hex`` was changed from 5 to 0, the three runs that use the workload case failed::

    bench-runs: FAIL +test=workload: exit 1, ...
    BENCH FAIL: egress beat 99 (block 0) at cycle 4021: expected antenna 0 context 4 tlast 0 tdata fffd0000,
        got antenna 0 context 4 tlast 0 tdata fffd0005 (core cycle 4020)
    bench-runs: 9 of 12 runs passed

The floorplan and scan check on the routed layout
-------------------------------------------------

On the routed DEF the check first failed on 16 chains, because timing repair had put inverter pairs between some
flops and the next scan input, and the check followed only buffers. It now follows inverters too, counts them, and
fails a chain whose scan input sees an odd number, which case si-inverted shows. ``make signoff`` runs the check on
the routed DEF, where it passes (58.4% of the L with the final cell area of 9,948 um\ :sup:`2`).


The 900 ps grade
----------------

Release 2.0 adds three cases and replaces two. ``check_floorplan`` gets die-over-budget (a copy of the limits whose
die_area_um2 goal is 30,000 um\ :sup:`2`: "die bounding box 33804 um2 is over the budget of 30000 um2"), and
``slice_report`` gets split-moved (one split bit moved 5 um: "split: 1240 bits, 99.9% within 1.0 um ..., 1 beyond 3.0
um"), while slices-moved now moves word bits only. Release 1.0's netlist and views are no longer built, so the two
port-path cases that failed on them feed s_axis_tready's port buffer from core_rst_n in a copy of the final netlist
(reset-to-ready-netlist) and of the views folder (reset-to-ready-views); both fail with "core_rst_n -> s_axis_tready
through 1 cells", the second with "(no arc in kura_fcrx_ss.lib or kura_fcrx_ff.lib)".

On the grade's layout, ``make check-selftest`` passed its 13 cases in 48 s (the layout of run g3), and ``make
backend-selftest`` its 9 cases in run g6, the scan-shift case taking 682 s beside two other runs.
