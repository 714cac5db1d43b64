==========================================================
Runs x3 and x4: the release run and the fresh-clone rebuild
==========================================================

Release 2.2 is commit 317b724. Run x3 is ``signoff run -j 6 signoff/kura_fcrx_900ps_eco2.toml --release`` on the
layout of run x1 (DEF sha256 95d7bb91...), in a checkout whose sign-off inputs are those of 317b724. A first attempt
was ended at 12 minutes by the kernel's out-of-memory killer while three other sign-off runs shared the machine, and
was started again alone beside the rebuild x4. It took 51 minutes on 6 cores::

    PASS  lock         2 of 2 items passed
    PASS  frozen       5 of 5 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kura_fcrx_900ps_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check found 0 of 47 locked files missing or changed, and the record check compared every figure of run x2's
rows (bench_cycles 15153, recorded as 15153). Nothing is open.
