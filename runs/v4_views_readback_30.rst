==================================================
Run v4: views' readback of release 3.0 (y8, z4)
==================================================

``make views-readback`` on the hand-off views of run y8's layout against the sign-off run z4 (in the worktree that
built y8, 12 min 2 s). The layout tool's own extraction read 78.149 pF on 67,162 nets, 10.6% more than sign-off's SS
file on the 67,106 nets that both hold. Every comparison passed:

.. code-block:: text

   readback: func ss setup: sign-off 41.94 ps; (a) 41.94 ps (+0.00 ps, within 5 ps); (b) 41.94 ps (+0.00 ps, within 15 ps); (c) 35.24 ps (-6.70 ps, within 15 ps)
   readback: func ss hold: sign-off 28.85 ps; (a) 28.85 ps (+0.00 ps, within 5 ps); (b) 28.85 ps (+0.00 ps, within 5 ps); (c) 28.83 ps (-0.02 ps, within 5 ps)
   readback: shift ss setup: sign-off 114.04 ps; (a) 114.26 ps (+0.22 ps, within 5 ps); (b) 114.26 ps (+0.22 ps, within 15 ps); (c) 106.95 ps (-7.09 ps, within 15 ps)
   readback: shift ss hold: sign-off 28.85 ps; (a) 28.85 ps (+0.00 ps, within 5 ps); (b) 28.85 ps (+0.00 ps, within 5 ps); (c) 28.83 ps (-0.02 ps, within 5 ps)
   readback: func ff setup: sign-off 188.89 ps; (a) 188.05 ps (-0.84 ps, within 5 ps); (b) 188.05 ps (-0.84 ps, within 15 ps); (c) 187.70 ps (-1.19 ps, within 15 ps)
   readback: func ff hold: sign-off 7.91 ps; (a) 7.91 ps (+0.00 ps, within 5 ps); (b) 7.91 ps (+0.00 ps, within 5 ps); (c) 7.93 ps (+0.02 ps, within 5 ps)
   readback: shift ff setup: sign-off 578.56 ps; (a) 577.72 ps (-0.84 ps, within 5 ps); (b) 577.72 ps (-0.84 ps, within 15 ps); (c) 574.99 ps (-3.57 ps, within 15 ps)
   readback: shift ff hold: sign-off 7.91 ps; (a) 7.91 ps (+0.00 ps, within 5 ps); (b) 7.91 ps (+0.00 ps, within 5 ps); (c) 7.93 ps (+0.02 ps, within 5 ps)

Largest differences from sign-off: (a) -0.84 ps and (b) -0.84 ps (func, FF, setup), (c) -7.09 ps (shift, SS, setup),
against tolerances of 5 ps in (a), and 15 ps for setup and 5 ps for hold in (b) and (c). (b) repeats (a), because
the views' SPEF is sign-off's extraction; (c) is the comparison with an independent extraction. Run v3 gave the same
picture on y6's layout.
