==============================
s1: first whole sign-off run
==============================

``signoff run signoff/kura_fcrx.toml`` ran on the r1 layout (commit 73ae71f, with the sign-off configuration then
being written) in about 13 minutes. 23 checks passed, among them slack in both modes at all three corners, clocks,
electrical, routing, DRC, LVS, gate-level simulation and equivalence. The design.json of that run had only the
workload run of the testbench. The verdict::

    FAIL  structure    fail unread_input: 17 unread inputs not listed under [[allow]] ...
    FAIL  crossings    fail unlisted/func: 3256 crossings with no [[crossing]] entry ...
                       fail reset/core_rst_n: core_rst_n reaches u_bins.u_control_gate.u_icg.ENA, which is no flip-flop ... and 1935 more
    FAIL  coverage     fail lines: 80.143 % (at least 90); fail branches: 71.707 % (at least 90)
    FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught; fail control: 65 % (at least 70), 13 of 20 caught
    FAIL  ir           fail drop/VDD: 5.2913 % (at most 3); fail drop/VSS: 6.3331 % (at most 3), at u_fft.u_stage3...u_macro (213.44, 57.696)
    ERROR record       runs/signoff.csv has no row for kura_fcrx
    figures: bench_msps=750 synth_cells=52581 power_mw=100.11 setup_slack_ns=0.029701 hold_slack_ns=0.009363
    SIGNOFF FAIL kura_fcrx (not signed off): 23 passed; failed: coverage, mutants, structure, crossings, ir, record

Causes and fixes.

* Structure. The reserved error-word bits, the byte offset of the AXI4-Lite addresses and ten write-data bits that
  no register field uses are unread. They are listed under ``[[allow]]`` with those reasons.
* Crossings. axil_clk and core_clk come from one source with aligned edges and are timed together, so the 3,256
  crossings between them are synchronous paths; the configuration now says so (``related_clocks``). The reset
  failure came from synthesis mapping the test-mode bypass of each reset synchronizer into complex gates
  (OA222, AO32), through which case analysis on test_mode blocks nothing. The bypass is now kit cells whose port
  branch is constant in functional mode (commit 9745cae).
* Coverage and mutants. The run had one testbench run; the testbench now has twelve, and the remaining misses are
  answered with better tests.
* IR drop. The drop peaks at the long FFT's register files in the foot under the notch, which the M9 pins reach only
  from the south. Macro power is 69.6 mW of the 100.1 mW total. The power grid is being reworked.
* Record. runs/signoff.csv is written by ``--record`` on a whole run.
