===========================================================
Runs x3 and x4: the release run and the fresh-clone rebuild
===========================================================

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

Run x4 is ``make signoff`` and then ``make views-readback`` in a fresh clone of 317b724, with an empty HOME and the
specification's locked files beside the clone, as CI's checkout has them. It took 2 hours 18 minutes on four
threads, beside the release run x3 and two CI runs. The clone rebuilt release 2.1 from the sources and signed it,
applied ECO 2 and signed release 2.2, and both lock checks passed on the locked files beside it (0 of 47 missing or
changed), where run w8's clone had none and its lock check was not applicable::

    SIGNOFF PASS kura_fcrx_900ps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check-selftest: 11 passed, 0 failed
    signoff: release 2.1 passed, release 2.2 follows
    SIGNOFF PASS kura_fcrx_900ps_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco2-checks: all passed
    readback: pass
    eco2-signoff: all passed
    signoff: all passed
    readback: pass

Both final DEF files equal the recorded ones bit for bit: 2.1's sha256 1c566393... (as in runs w5 to w8) and 2.2's
95d7bb91... (run x1). Every figure of the README's 2.2 column was produced again: setup +39.0 ps, hold +6.9 ps,
87.85 mW, cells_added 10 and nets_rerouted 18. The readback of 2.2's views read shift SS setup 0.88 ps and 2.1's
1.05 ps below sign-off.

CI
==

``.ci/run`` in a fresh clone with an empty HOME and the locked files beside it passed in 29 minutes 30 seconds at
317b724 beside runs x3 and x4, and in 21 minutes 43 seconds at 4f838e5 beside the end of x4. Its unit tests then ran
one after another, and ``make unit`` now runs them four at a time (commit 20880a4). On a quiet machine CI then passed
in 17 minutes 55 seconds at 20880a4, with release 2.2's function checks on the ECO configuration (the bench with the
WINDOW reset sweep, coverage and mutants), the sweep failing on 2.1's RTL, the register unit test with its variants and
the cycle comparison with 2.1::

    ci: all steps passed
    real    17m55.401s
