====================================================
Run q1: a negative control for the equivalence check
====================================================

Run q1 gives the equivalence check a control that fails with a named difference. In release 2.2 the check
proved the layout netlist equal to the RTL, but both of its bad inputs (release 2.1's netlist against 2.2's
RTL, and the ECO netlist with the wait gate's input moved) ended without a verdict after 1,800 s. Run q1 plants
faults one register stage from an output port, where the checker refutes them with a counterexample in about
270 s, and makes the control a target, ``make equivalence-negative``, for release 3.0.

The run used release 2.2's layout database (``kura_fcrx.odb``, sha256 3aec5a43fa65), the stages of its
synthesis and the RTL of commit 45edd01, which is equal file for file to 2.2's patched RTL. Both were copied
into the build folder first, and every checker run used 4 threads, with at most two runs at a time::

    mkdir -p build/q1/eco2/final
    cp /var/cache/kura-fcrx/build/eco2/final/kura_fcrx.odb build/q1/eco2/final/
    cp -r /var/cache/kura-fcrx/build/eco2/synth build/q1/eco2/synth
    make -j 2 equivalence-negative EQUIVALENCE_DATABASE=build/q1/eco2/final/kura_fcrx.odb \
        EQUIVALENCE_STAGES=build/q1/eco2/synth/stages

The proof of the clean netlist against the RTL, with the job of ``make eco2-equivalence``, passed in 79 s.

Planted faults
==============

Three faults were tried. The two netlist faults are planted by ``tests/equivalence/plant_fault.tcl``, which adds
one inverter to a copy of the database, and the RTL fault is a one-line patch to a copy of ``rtl/``. Every run
ended NOT-EQUIVALENT with a counterexample at the expected output port. Frames are half periods, and the reset
holds both clocks' reset ports low for frames 0 to 31.

.. list-table::
   :header-rows: 1
   :widths: 34 16 8 16 26

   * - Planted fault
     - Compare point
     - Frame
     - RTL, netlist
     - Checker's time
   * - Inverter between ``port_buffer4161`` and the output port (combinational)
     - ``s_axil_bvalid``
     - 33
     - 0, 1
     - 268 s (budget 900 s), 276 s (budget 1800 s)
   * - Inverter before the D pin of ``u_axil.arready_q$_DFF_PN0_``
     - ``s_axil_arready``
     - 34
     - 1, 0
     - 268 s (budget 900 s), 292 s (in the target)
   * - RTL: ``awready_q`` takes ``~w_held_next`` in place of ``~aw_held_next``
     - ``s_axil_awready``
     - 36
     - 1, 0
     - 273 s (budget 900 s), 295 s (in the target)

The target keeps the second and third, one fault on each side of the comparison. The first is the shallowest,
but an inverted port says nothing about the registers that the proof relates, and it remains a choice of
``plant_fault.tcl``. The target ran both controls side by side in 4 minutes 58 seconds and passed::

    plant-fault: d_inverted at u_axil.arready_q$_DFF_PN0_/D (net net6257), inverter eqc_fault_inverter
    equivalence-negative: verdict NOT-EQUIVALENT, exit 1, 292 s
    equivalence-negative: difference at s_axil_arready in frame 34
    equivalence-negative: s_axil_arready is 1 in the RTL and 0 in the netlist
    equivalence-negative: PASS the fault is refuted at s_axil_arready
    ...
    equivalence-negative: verdict NOT-EQUIVALENT, exit 1, 295 s
    equivalence-negative: difference at s_axil_awready in frame 36
    equivalence-negative: s_axil_awready is 1 in the RTL and 0 in the netlist
    equivalence-negative: PASS the fault is refuted at s_axil_awready
    equivalence-negative: both planted faults refuted

The faulted copy of the database has sha256 820969f7ad6b.

The counterexamples
===================

In both kept counterexamples the reset ports rise at frame 32 with test_mode at 1, so the reset synchronizers
pass the release straight through and the AXI4-Lite ready flops leave their clear at once. At the axil_clk edge
of frame 33 the RTL's read-address ready flop takes 1. The planted inverter gives the netlist's flop 0, so
``s_axil_arready`` differs at frame 34. For the RTL fault, the master offers an address beat without a data beat
at frame 34 (``s_axil_awvalid`` 1, ``s_axil_wvalid`` 0). At the next edge the netlist lowers ``s_axil_awready``
because its address is held, while the faulty RTL keeps it high because no data beat is held, so the port
differs at frame 36.

The checker's own diagnosis does not point at the fault. For every fault it lists the same suspects
(``u_egress._619_``, ``port_buffer4133``, ``u_axil._303_`` and others) and the same 1,381 to 1,382 points that
differ, with ``m_axis_tvalid`` first, and none of them is the planted inverter. The report marks each witness as
incomplete. In the RTL fault's trace the netlist's ready flop keeps its clear low throughout, which no simulation
of the netlist would show, so only the compare point's values at the last frame are read from the trace.

Clean inputs
============

With nothing planted (``NEGATIVE_KIND=none NEGATIVE_PATCH=none``) the checker proves both designs equal, in 83 s
and 90 s, and both controls fail, so ``make -k -j 2 equivalence-negative`` exits 2::

    equivalence-negative: verdict EQUIVALENT, exit 0, 83 s
    equivalence-negative: FAIL the checker did not refute the fault (...)
    make: *** [scripts/equivalence.mk:40: equivalence-negative-netlist] Error 1
    equivalence-negative: verdict EQUIVALENT, exit 0, 90 s
    make: *** [scripts/equivalence.mk:52: equivalence-negative-rtl] Error 1

A refutation named at another port fails as well. The inverted ``s_axil_bvalid`` port, run as the netlist
control with ``NEGATIVE_POINT=s_axil_arready``, gave::

    equivalence-negative: verdict NOT-EQUIVALENT, exit 1, 291 s
    equivalence-negative: FAIL the difference is named at s_axil_bvalid, not at s_axil_arready
    make: *** [scripts/equivalence.mk:40: equivalence-negative-netlist] Error 1

Why 2.2's controls were undecided
=================================

The time to a refutation hardly depends on the budget (268 s with 900 s, 276 s with 1800 s). Each report says
that the search guided by the synthesis stages used up its own share of the time first, with 58,152 compare
points undecided, and the counterexample came after it. The faults of 2.2's controls change the
design only after a WINDOW write has crossed into the core clock and met a block boundary or a core reset, many
clock edges after the reset. A fault of that kind planted here, an inverter before the D pin of
``u_regs.window_age[0]`` (the age of a pending WINDOW write), with a budget of 600 s, ended as 2.2's controls did.
The search for a relation between the registers used up its share at 576 s and the run gave no answer (Tools,
section Negative controls, quotes the verdict). The control's own check fails on it::

    equivalence-negative: verdict INCONCLUSIVE, exit 2, 577 s
    equivalence-negative: FAIL the checker did not refute the fault (...)

So the checker refutes a fault that shows within a few clock edges of the reset, and a fault that needs a long
sequence of inputs to reach a port ends without a verdict. The checker does not report how deep it searched, so
this cause is inferred from these runs and was not read from the checker.

What failed or went unchecked
=============================

- The controls have not run on release 3.0's database. Their register glob and their patch name
  ``u_axil.arready_q`` and a line of ``rtl/axil_slave.sv``. A control whose glob matches no register, or whose
  patch does not apply cleanly, fails before the checker runs.
- A refuted fault takes about 4.5 minutes against 1.5 minutes for a proof, so the control triples the time of an
  equivalence check.
- The counterexamples were not replayed in the simulator. The values at the compare point agree with the RTL and
  the planted fault, as shown above.
