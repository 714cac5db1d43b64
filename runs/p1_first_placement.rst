=====================================
p1: first synthesis and placement
=====================================

The first synthesis of the full RTL at NUM_CONTEXTS = 16 gave 52,590 cells and 12,818 flops. The long FFT is
the largest unit (21,175 cells, of which the four complex multipliers are about half), followed by the short
IFFT (10,372) and the register file (6,650).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Plan
   * - u_fft
     - 21,175
     - 3,787
     - 19,000
   * - u_ifft
     - 10,372
     - 3,410
     - 9,000
   * - u_regs
     - 6,650
     - 2,374
     - 4,500
   * - u_rotator
     - 4,323
     - 620
     - 6,000
   * - u_loops
     - 4,223
     - 1,216
     - 3,000
   * - u_extractor
     - 2,972
     - 410
     - 3,000
   * - u_framer
     - 1,861
     - 629
     - 2,000
   * - u_egress, u_bins, u_axil, resets
     - 993
     - 372
     - 1,500

The outline was sized from this netlist. Standard cells, counted as their scan twins, take 8,858 um2 and the nine
macros 4,962 um2. At 54% of the L's area this needs a core L of 25,594 um2, which gives a 218.7 x 145.8 um die
(532 rows) with the notch from (142.182, 72.900). The plan's estimate was 205 x 137 um for 7,500 um2 of cells.

After detailed placement with ideal clocks, setup at SS was -44.3 ps (TNS -231 ps), all on 14 endpoints inside
the long FFT::

    -44.3 ps  u_fft.u_stage5.gen_flop_line.u_delay.line[14][0] -> u_fft.u_stage5.pipe_output[14]
    -37.9 ps  u_fft.u_twiddle3.u_multiplier.prod_ri[0] -> u_fft.u_twiddle3.u_multiplier.sum_im[31]
    -20.5 ps  u_fft.u_stage6.pipe_output[16] -> u_fft.u_twiddle3.u_multiplier.prod_ir[30]

These are within 5% of the period, and the later stages' repair closed them (run r1), so the RTL was left as it
is. The first report also showed three paths from the reset synchronizer to the AXI4-Lite readies at -115 ps. The
600 ps bound on reset paths left nothing under the 900 ps output budget, and the constraints now bound paths from
the reset ports to outputs by 600 ps plus that budget.
