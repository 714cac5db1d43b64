=================================================
Run m1: whole sign-off of the derivative's layout
=================================================

Run m1 is ``signoff run signoff/kura_fcrx_c32.toml`` on run k1's layout (final DEF sha256 52a4c29d1c07cc44...) at
commit 4276e24's sources, beside run m2 on the same machine (31 min 57 s). Every check passed but the record, which
had no row for kura_fcrx_c32 yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kura_fcrx_c32: run once with --record, and commit it
    SIGNOFF FAIL kura_fcrx_c32 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The clock report then found one SRAM clock lead of k1's routed layout under its window (68.6 ps at SS), so run k2
changed the SRAM tree's delay stages, and run m3 signed k2's layout with ``--record``: SIGNOFF PASS with 28 checks,
setup +36.0 ps (func) and +189.2 ps (shift) at SS, hold +8.1 ps at FF, 87.95 mW, IR drop 0.99%, 68,694 placed cells
of 11,415 um2, wire 497,445 um, skew 27.5 ps and port skew 14.3 ps, the same mutant survivors and 1,121 of 48,146
compare points of the RTL check on random cycles (25 min 38 s beside run a2).

.. list-table:: kura_fcrx_c32 (m1) against kura_fcrx (release 3.0, run z4)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - kura_fcrx (z4)
     - kura_fcrx_c32 (m1)
   * - Setup slack at SS, func and shift
     - +41.9 ps, +114.0 ps
     - +47.4 ps, +192.4 ps
   * - Hold slack at FF
     - +7.9 ps
     - +8.4 ps
   * - Power on the workload (TT, SRAMs at Liberty plus 4 mW)
     - 88.35 mW (16 contexts of 32 bins)
     - 87.88 mW (32 contexts of 16 bins)
   * - Static IR drop
     - 0.97%
     - 0.98%
   * - Placed cells, cell area
     - 62,024, 10,305 um2
     - 68,732, 11,428 um2
   * - Synthesized cells (size check), ceiling
     - 57,000, 106,000
     - 62,925, 116,500
   * - Wire length, vias
     - 432,193 um
     - 490,578 um, 727,342
   * - Clock skew, port skew (sign-off's)
     - 20.0 ps, 8.7 ps
     - 26.8 ps, 14.3 ps
   * - Throughput, active contexts
     - 750.0 Msps, 16
     - 750.0 Msps, 32
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 96.7%, 100%
     - 90.0% (27 of 30), 100% (20 of 20)
   * - DRC, routing rules, LVS
     - clean
     - clean (66 of 330 windows), 0 violations, clean

The worst setup path is in the long FFT's twiddle multiplier, the same logic as 3.0's. Power is measured on
the derivative's own workload (32 contexts of 16 bins), so it compares with 3.0's on its workload only as a total;
``make power-table`` splits it by unit and class. Against kura_fcrx at HEAD (run m2), on the layout of run m3, the
IFFT draws 6.64 mW against 6.93 and the long FFT 37.98 against 38.22, while the added state draws next to nothing
(the loops 0.07 mW, the register file 0.18) and the clock tree 6.54 against 6.40.

Mutant survivors
================

The draw differs from kura_fcrx's, since the derivative's top adds a level to every name. Three mutants survived:

* 0: the input tag register of the long FFT loads on every cycle out of reset (rtl/fft512.sv:358).
* 13: the enable of the bin buffer's first SRAM clock gate stuck at 1 (rtl/sram_clock_gate.sv:11).
* 24: the IFFT's input_valid register loses its reset (rtl/ifft32.sv:63).

The top-level testbench can't see them with the inputs that the neighbouring units give, and its differences from
release 3.0 are fixed, so each is caught by a unit test with the mutant committed as a variant that ``make unit``
requires to fail: 13 by the SRAM unit test (variant bins-half0-open), 0 by the long FFT's test, which now drives a
random tag on every cycle but a block's first (tests/unit/fft512/variants/input-tag-every-cycle.patch), and 24 by the
IFFT's test, which starts a subband at the last edge of a reset (tests/unit/ifft/variants/input-valid-not-reset.patch).
Sign-off's own count stays 27 of 30, since it runs the top-level testbench alone.

Not judged by sign-off
======================

The notes name what the run left out, as in release 3.0: the SRAMs' power and IR drop are estimates from their
abstract views, DRC ran on 66 of 330 windows, LVS traces metal to the cells' pins with no device extraction, and
1,121 of 48,146 compare points of the RTL check rest on 20,000 random cycles.

Run m2: kura_fcrx at HEAD
=========================

Run m2 is ``signoff run signoff/kura_fcrx_900ps_compact.toml --record`` at commit 4276e24, on kura_fcrx's layout
rebuilt by the product-aware flow (final DEF sha256 2cd5a823bbcea48b..., release 3.0's bit for bit), with the
testbench that takes its design and context count from bench defines. It gave SIGNOFF PASS with 28 checks in 30 min
beside run m1, and every recorded figure equal to run z4's (setup +41.9 ps, hold +7.9 ps, 88.35 mW, 10,305 um2 of
cells, 750.0 Msps); the record gained one figure, bench_active_contexts = 16. The mutant draw left z4's one survivor
(stage 3's read gate test enable stuck at 1), which the SRAM unit test catches.
