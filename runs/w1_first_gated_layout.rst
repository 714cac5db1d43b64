=================================================
Run w1: first layout with gated SRAM clock pins
=================================================

Run w1 is the flow through the ECO stage on the RTL of commit d56a239 (each SRAM clock pin behind its own gate)
with the flow of commit d4ccb10, followed by sign-off's power check alone (``--only power``). The RTL of d56a239
connected the x8 gate's internal IQ node, which synthesis and sign-off's cell models refuse, so w1 ran on a copy with
that one connection removed, which commit 73e5390 then made in the sources. The timing loops' gates of commit
12dc4e2 are not in this layout.

Clock tree
==========

The 12 gates are locked beside their macro's clock pin in the macro step (about 2.2 um of output wire), and the SRAM
branch of the clock tree now ends at their clock pins. The gate's delay falls inside the lead, which is measured as
before: the mean slow-corner arrival at the registers that launch into the macro's port, less the arrival at the
macro pin. The lead came out at 72.6 to 81.5 ps at SS without a delay stage, so the branch stays below the register
tree's root buffer.

::

    SRAM                                  pin   lead_ss lead_ff slew_ss slew_tt slew_ff
    u_bins.u_half0.u_macro                clk      79.6    47.9    43.4    28.8    21.0
    u_fft.u_stage1...u_regfile.u_macro    rclk     72.6    43.3    44.1    29.4    21.5
    u_framer.g_antenna[3].u_buffer...     clk      81.5    50.8    43.0    28.5    20.7

An ICGx2 in place of the x8 gate gives 159.2 ps of slew at SS, which the clock report's self-test case
weak-sram-gate shows failing.

Timing
======

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Check (layout tool)
     - w1
   * - Setup at placement, SS, ideal clocks
     - -17.9 ps (twiddle multipliers)
   * - Setup after the ECO stage, SS
     - +25.4 ps
   * - Hold after the ECO stage, FF
     - +10.3 ps
   * - Hold at the SRAM inputs, FF
     - +17.4 ps or more (6 buffers at CTS)
   * - SRAM read to butterfly, SS
     - +78.4 ps (stage 2)
   * - Enable setup of the 12 SRAM gates, SS
     - +170.0 ps at CTS, +210.0 ps after the ECO
   * - Egress run to the long FFT's six gates, SS
     - +225.5 to +233.3 ps
   * - core_clk skew at SS, port registers from the mean
     - 28.0 ps, 13.6 ps
   * - Worst clock slew, SS, TT, FF
     - 48.1, 39.1, 38.0 ps

The worst gate-enable path starts at the egress's run register (``u_egress.run``), which stalls the whole pipe, and
ends at the long FFT's gates in the foot. It has 170 ps to spare at CTS, so the 650 ps budget of the design review's
finding P2 holds with room.

Routing had no overflow, 0 router markers and 0 antenna violations. Synthesized cells and macros take 9,724.3 +
4,962.5 = 14,686.8 um\ :sup:`2` against the ceiling of 14,758.8 um\ :sup:`2` (54.5% of the L's 27,080.3 um\
:sup:`2`). Cells: 57,649 synthesized, 62,066 in the final layout.

The trunk
=========

The trunk was not made smaller. Of the 6.99 mW in clock buffers (run w0), about 3.9 mW is switching into the 14,000
flop clock pins, which no buffer size changes, and the trunk itself takes about 1.0 mW. Sizing every trunk buffer
down to its slew raised skew to 146 ps, and sizing level by level gave 32 to 41 ps against 28.8, so both were undone.
Sizing only the buffers that no register would then see later than the latest saved 0.06 mW in the layout tool's
estimate. One trunk net read 55.7 ps after extraction, so its buffer (clkbuf_leaf_20_core_clk) grows from BUFx12f to
BUFx16f when its loads see over 50 ps at SS, which brings it to 48.1 ps.

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 40 12 12

   * - Class
     - w0 (2.0)
     - w1
   * - SRAM clock pins
     - 36.00
     - 13.99
   * - Other SRAM power
     - 36.05
     - 36.04
   * - Scan flops
     - 17.98
     - 17.88
   * - Clock gates
     - 0.34
     - 0.44
   * - Clock buffers and inverters
     - 6.99
     - 6.59
   * - Other logic
     - 12.35
     - 12.20
   * - Leakage
     - 1.31
     - 1.29
   * - Total
     - 111.01
     - 88.43

Each framer SRAM now takes 0.46 to 0.48 mW of Liberty power (2.99 before), each long-FFT register file 3.02 mW
(6.01), and each bin-buffer half 1.53 mW (3.00). The saving of 22.0 mW in the SRAM clock pins rests on the kit's
abstract SRAM views, which charge every edge of a clock pin alike. By unit, the long FFT fell from 47.18 to 38.14 mW,
the framer from 29.12 to 19.03 and the bin buffer from 14.38 to 11.46.

Not checked in w1: the whole sign-off, the backend self-test's scan-shift, reset and SLVT cases, and make ci.
Repair put a clock inverter (CKINVDCx16) on a scan link as a data buffer, which the floorplan check first took for
the chain's end; the check now traces through clock inverters (commit d4ccb10).
