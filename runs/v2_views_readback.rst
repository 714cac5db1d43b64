===================================================
Run v2: the views' parasitics and their readback
===================================================

Run v2 is ``make views`` and ``make views-readback`` on release 2.1's layout (run w5) against sign-off run w6's
parasitics and report, in a build folder copied from the release build, once on ac855f7's view writer and once on
commit f2dabe0. The layout, the constraints and sign-off's configuration are unchanged::

    cp -a /var/cache/kura-fcrx/build/flow build/flow
    mkdir -p build/signoff/kura_fcrx_900ps
    cd build/signoff/kura_fcrx_900ps
    cp -a /var/cache/kura-fcrx/build/signoff/kura_fcrx_900ps/{parasitics,report.json,timing} .
    cd -
    make views-readback                  # on ac855f7's view writer: nothing is rebuilt
    make views && make views-readback    # on f2dabe0

The readback before the fix reproduced run w6's figures::

    readback: shift ss setup: sign-off 263.80 ps; timer on sign-off's parasitics 263.08 ps (-0.72 ps, within 5 ps);
              timer on the views' parasitics 251.26 ps (-12.54 ps, within 15 ps)

The path
========

On both SPEF files the worst shift-mode setup path at SS is the same path, from core_rst_n through the reset's port
branch, the extractor's reset fan-out and the framer's occupancy count to u_framer.occupancy[0][10]. Its bound is
shift mode's reset bound of 1500 ps, and it starts from the input delay of 300 ps on the clock of the port budgets'
reference register u_ifft.u_reorder.g_bank[0].g_slot[9].pipe_reorder[25]. The required time differs by
0.03 ps between the two files and the arrival by 11.84 ps. With the 0.72 ps that the reference register costs on
sign-off's own parasitics, that makes the 12.54 ps. Stage by stage, with each net's share counted as its driver's
delay plus the wire to the next pin:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - Nets
     - Views' load (fF)
     - Sign-off's load (fF)
     - Arrival (ps)
   * - core_clk tree to the reference register, through u_ifft.u_reorder.g_bank[0].g_slot[9].u_gate.u_icg (9 nets)
     - 
     - 
     - +0.41
   * - core_rst_n, net3473 and the reset's port branch to u_regs._04259_ (5 nets)
     - 
     - 
     - +2.02
   * - u_extractor._3097_ (INVx1)
     - 4.779
     - 4.308
     - +2.17
   * - net4710 (rebuffer4842, BUFx3)
     - 17.348
     - 16.781
     - +1.39
   * - net3036 (rebuffer3036, INVx3)
     - 12.890
     - 12.380
     - +1.28
   * - port_net4227 (u_framer._3029_, NOR2x1)
     - 5.432
     - 5.107
     - +2.05
   * - the framer's occupancy logic, u_framer._1816_ to u_framer._2058_ (13 nets)
     - 
     - 
     - +2.53
   * - Total
     - 
     - 
     - +11.84

No SRAM clock net and no delay stage of the SRAM branch lies on the path, and the clock side holds 0.41 ps of the
difference. The four nets of the reset fan-out carry 6.89 ps, because weak drivers (INVx1 and NOR2x1, with 57 and
68 ps of slew) turn load into delay almost linearly. Over the 1,992 worst endpoints of shift mode's set_max_delay
bounds the views' SPEF read 2.01 to 14.60 ps less slack than sign-off's (median 6.44 ps).

The cause
=========

The difference lies in the extraction alone. The views' SPEF came from the layout tool's own extraction, and sign-off
extracts the DEF in OpenROAD with the same rules file and the kit's via resistances. Over the 68,550 nets of both
files the views' SPEF holds 78.894 pF of wire capacitance against sign-off's 71.144 pF (+10.9%, +13.7% on the
median net), and 1.9% less resistance. The layout tool's extraction options (context depth, coupling reach and
threshold, its older engines) moved the total by 0 to 7 points, and none matched sign-off's extraction net by net.
The machine's two notes on views are kept: each corner's model is written in a session of its own, and neither SDC
holds a driving cell, as the readback's own lines show. Neither enters this figure, which times the netlist and SPEF
rather than the models. Release 2.0's views read this check 5.17 ps below sign-off (run g8), on a layout whose worst
shift path also ended at u_framer.occupancy[0][10]. Its SPEF files are no longer kept, so the two releases were not
compared net by net.

The fix
=======

Commit f2dabe0 makes the view writer extract the views' wires in OpenROAD from the final DEF, with the kit's rules
and the via resistances that the kit's RC script sets (V1 to V8, 17.2 to 6.3 ohm a cut), and both corner files
take that SPEF. The mode sessions choose the port budgets' reference register on it, and the corner sessions write
their models on it. The views' SS SPEF is now byte for byte sign-off's SS.spef below the header. The views' SDC
names u_axil.w_data[17] for axil_clk, as sign-off does, and u_regs.g_weight[108].entry_q[2] for core_clk, where
sign-off's session names u_rotator.pipe_align3[2]. On sign-off's parasitics the timer puts entry_q[2]'s clock
1.05 ps later (282.97 against 281.93 ps), which is the remaining difference. The SS model's largest clock-to-output
at the smallest slew and load fell from 560.86 to 552.89 ps.

Like sign-off's, the new SPEF has no wires on the 17 inputs that no register reads. The readback took those ports
for loaded drivers, because it looked them up as pins, and only its sessions on sign-off's parasitics excused them.
It now looks a port up as a net, counts 0 loaded drivers without parasitics in every session, and needs the
exception no more. A copy of the views' SPEF without core_rst_n and port_net4227 still fails it::

    readback: FAIL 2 loaded drivers without parasitics and 0 in part at ss: core_rst_n u_framer._3029_/Y

Before and after
================

Slack in ps, with the difference from sign-off in brackets. The tolerances are 5 ps on sign-off's parasitics and 5
(hold) or 15 ps (setup) on the views'.

.. list-table::
   :header-rows: 1
   :widths: 20 12 17 17 17 17

   * - Check
     - Sign-off (w6)
     - Before, sign-off's SPEF
     - Before, views' SPEF
     - After, sign-off's SPEF
     - After, views' SPEF
   * - func SS setup
     - 39.05
     - 39.04 (-0.01)
     - 33.67 (-5.38)
     - 39.04 (-0.01)
     - 39.04 (-0.01)
   * - shift SS setup
     - 263.80
     - 263.08 (-0.72)
     - 251.26 (-12.54)
     - 262.75 (-1.05)
     - 262.75 (-1.05)
   * - func FF setup
     - 187.19
     - 186.08 (-1.11)
     - 185.37 (-1.82)
     - 187.11 (-0.08)
     - 187.11 (-0.08)
   * - shift FF setup
     - 656.77
     - 655.66 (-1.11)
     - 650.32 (-6.45)
     - 656.70 (-0.07)
     - 656.70 (-0.07)
   * - SS hold, both modes
     - 28.51
     - 28.51 (0.00)
     - 29.08 (+0.57)
     - 28.51 (0.00)
     - 28.51 (0.00)
   * - FF hold, both modes
     - 6.85
     - 6.85 (0.00)
     - 7.12 (+0.27)
     - 6.85 (0.00)
     - 6.85 (0.00)

Both readbacks passed all 16 checks. On the new views ``make port-paths`` passed, and ``make backend-selftest`` passed
its 11 cases, the two that read the views among them.

Open
====

* The views' core_clk reference register differs from sign-off's, because the layout tool's timer and sign-off's
  rank the registers' clock arrivals slightly differently on the same wires. Sign-off also chooses a reference at
  each corner, and the views carry the SS choice.
* With both SPEF files equal, the readback's second comparison repeats the first and no longer checks an
  extraction of its own.
* The flow's stage reports and the ECO still time on the layout tool's extraction, which reads setup lower than
  sign-off.
* The views delivered with release 2.1 carry the old SPEF and models. This run rebuilt the views in a worktree, not
  in a fresh clone, and neither sign-off nor CI ran on f2dabe0.
