=========================================================
g1: first count of the 900 ps grade, by class of endpoint
=========================================================

Release 1.1's RTL (commit 066e0d0) was synthesized at core_clk 0.9 ns and axil_clk 1.8 ns with scan flops, clock
gates, the slow corner's views and the clock uncertainties, then placed in an outline derived from that synthesis at
54% (``make outline``, ``make place``). No RTL was changed for it. Synthesis took 17 s and gave 53,587 cells, 12,818
of them registers, and 12,899 um\ :sup:`2` (release 1.0: 52,383 cells). The outline came out at 219.51 x 146.34 um,
32,123 um\ :sup:`2` of die, with the notch from (142.668, 73.17) um.

Every endpoint with negative setup slack was counted, at synthesis from the synthesis report at the constraints' own
period (ideal clocks, wires by fan-out) and at placement in func mode at SS with ideal clocks and wires estimated
from the placement (``scripts/endpoint_classes.tcl`` and ``scripts/endpoint_classes.py``). An endpoint counts once,
in the first class that fits: ports, crossings, SRAM read to butterfly, notch corner (one end in the foot, the other
in the arm, so only at placement), multiplier, other datapath registers, control.

::

    =======================================  ======================================  ======================================
    Class                                    Synthesis: endpoints, worst slack (ps)  Placement: endpoints, worst slack (ps)
    =======================================  ======================================  ======================================
    Ports                                    0                                       0
    Crossings between core_clk and axil_clk  79, worst -108.5                        0
    SRAM read to butterfly                   0                                       3, worst -17.6
    Notch corner                             not located                             82, worst -133.0
    Multiplier                               346, worst -169.3                       338, worst -124.8
    Other datapath registers                 233, worst -102.1                       83, worst -73.4
    Control                                  27, worst -32.9                         1, worst -24.0
    All                                      685, worst -169.3                       507, worst -133.0
    =======================================  ======================================  ======================================
    
    Worst slack of each port class at placement, failing or not:
    
    ==========  =========  =====  ================
    Port class  Direction  Ports  Worst slack (ps)
    ==========  =========  =====  ================
    s_axis_*    in         34     93.3
    s_axis_*    out        1      184.8
    m_axis_*    in         1      67.5
    m_axis_*    out        41     77.3
    err_*       in         25     260.2
    err_*       out        1      100.8
    s_axil_*    in         65     610.9
    s_axil_*    out        41     528.1
    ==========  =========  =====  ================

The block's share of each port budget at 0.9 ns is the period less the outside delay: 550 ps for s_axis\_, 400 ps for
m_axis\_, 350 ps for err\_, and 900 ps of axil_clk's 1.8 ns for s_axil\_. No port class fails at either stage; m_axis\_
is the tightest at +67.5 ps (m_axis_tready in).

Reading the classes:

* Multipliers are the largest class. The six complex multipliers (the four FFT twiddle products, the rotator's and
  the short IFFT's twiddle32) fail on their product registers by up to 124.8 ps at placement and 169.3 ps at
  synthesis, a 16 x 16 signed product in one cycle. The window multiply (16 x 13) fails by 85.9 ps and the IFFT's
  constant product (twiddle8) by a few tens of picoseconds.
* The notch-corner class is the FFT's stage 2 into the first twiddle multiplier (20 endpoints, the known corner), and
  two more crossings that the placement made: the rotator's aligned sample into its multiplier (62, worst -133.0 ps)
  and the IFFT's span-8 stage into its twiddle32 multiplier (7). Each also ends in a multiplier.
* Other datapath registers are mostly placement. The worst, u_ifft.u_span16.pipe_delay, has one flop at x 2.8 um
  driving loads at x 170 um; the window's weight registers sit 78 um from their multiplier.
* SRAM read to butterfly fails on three endpoints by up to 17.6 ps at placement.
* The 79 crossings at synthesis start at u_axil.req_write, whose fan-out into u_regs synthesis leaves unbuffered;
  none fails once the placement's repair has buffered it. Control fails on one endpoint at placement (-24.0 ps).

The fixes follow the classes: the complex multipliers are split first (one more stage, each real product from two
half products), then the window and twiddle8 products, a pipeline register at the corner in the long FFT, and the
slice placement for the other two corner crossings and the stranded flops.
