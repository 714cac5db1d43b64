================================================
g2: the grade's RTL placed, by class of endpoint
================================================

The RTL of commit ddc052f (split products, the corner register, the delay sampled after the window) was synthesized
at 0.9 ns and placed in the outline derived again from that synthesis at 54%, with the slices of commit 2487b41 (run
g1 used release 1.1's RTL, its own outline and release 1.1's slices). The count uses the same scripts and classes as
run g1.

Synthesis gave 57,504 cells, 14,135 of them registers, and 13,535 um\ :sup:`2` (g1: 53,587, 12,818 and 12,899). The
split products, the window multiply, the corner register and the aligned tags add 1,317 flops, within the plan's 1,500
to 2,000. The outline came out at 225.18 x 150.12 um, 33,804 um\ :sup:`2` of die, at 54.16%. A first version that also
split the IFFT's constant W8 product gave 57,526 cells and an outline of 225.99 x 150.66 um, 34,048 um\ :sup:`2`, over
the budget of 34,000. That product meets the clock unsplit at placement, so its split was dropped and an operand
register of 37 flops keeps its latency equal to the general multiplier's, in place of 127 flops of half products.

::

    =======================================  ======================================  ======================================
    Class                                    Synthesis: endpoints, worst slack (ps)  Placement: endpoints, worst slack (ps)
    =======================================  ======================================  ======================================
    Ports                                    2, worst -36.0                          0
    Crossings between core_clk and axil_clk  68, worst -131.3                        0
    SRAM read to butterfly                   0                                       0
    Notch corner                             not located                             0
    Multiplier                               166, worst -71.9                        12, worst -26.5
    Other datapath registers                 137, worst -100.4                       0
    Control                                  362, worst -37.0                        0
    All                                      735, worst -131.3                       12, worst -26.5
      port class s_axis_ in                  2, worst -36.0                          0
    =======================================  ======================================  ======================================
    
    Worst slack of each port class at placement, failing or not:
    
    ==========  =========  =====  ================
    Port class  Direction  Ports  Worst slack (ps)
    ==========  =========  =====  ================
    s_axis_*    in         34     7.5
    s_axis_*    out        1      214.9
    m_axis_*    in         1      68.3
    m_axis_*    out        41     114.1
    err_*       in         25     241.5
    err_*       out        1      135.8
    s_axil_*    in         65     589.3
    s_axil_*    out        41     554.2
    ==========  =========  =====  ================

Before and after, placed with ideal clocks at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - g1 (release 1.1's RTL)
     - g2 (the grade's RTL)
   * - Multiplier
     - 338, worst -124.8 ps
     - 12, worst -26.5 ps
   * - Notch corner
     - 82, worst -133.0 ps
     - 0
   * - Other datapath registers
     - 83, worst -73.4 ps
     - 0
   * - SRAM read to butterfly
     - 3, worst -17.6 ps
     - 0
   * - Control
     - 1, worst -24.0 ps
     - 0
   * - All
     - 507, worst -133.0 ps
     - 12, worst -26.5 ps

The twelve that remain are twiddle registers into a split product's first stage and one join into a sum (worst
u_fft.u_twiddle1.twiddle_im[15] to u_twiddle1.u_multiplier.split_ri_hi[22]); the flow's own report on the flow
constraints reads -26.1 ps. That is 2.9% of the period, within the 5% at which the RTL is frozen, so commit ddc052f is
the grade's RTL freeze; the clock tree's repair closes the rest (run g3).

The worst s_axis\_ input path fell from +93.3 to +7.5 ps, because the ingress registers now stand in the channel
under the corner, where the slices of the FFT start. At synthesis the crossing class (u_axil.req_write into u_regs)
and the control class are synthesis's own estimate with unbuffered fan-out; none of them fails at placement.
