==========================================
s3: make signoff from a fresh clone
==========================================

A fresh clone of commit 60e18a4, with an empty build folder, ran ``make signoff`` in 49 minutes on 8 threads: the
flow from synthesis to GDS and the hand-off views, the whole sign-off run, the project's own checks of the final
layout and their self-test. Everything passed::

    SIGNOFF PASS kura_fcrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    clock-report: func PASS
    clock-report: shift PASS
    vt-share: SLVT 12.4% of 63259 cells, within 28%
    scan-shift: PASS
    reset-x: 12 control outputs watched for 64 cycles after release, 0 unknown values
    check-selftest: 4 passed, 0 failed
    slice-report: 100.0% within 1.0 um (at least 95%), 0 beyond 3.0 um (none allowed), 0 missing, largest 0.000 um
    check-floorplan: pass
    signoff: all passed

The final DEF has the same SHA-256 as that of run s2 (189a3139...), so the flow repeats exactly at its fixed
thread count, and every figure of the sign-off run equals the recorded one (the ``record`` check, which s2 could not
run because it wrote the file).

At this commit ``make signoff`` ran the floorplan and scan check on the placed DEF and the backend self-test had
four cases. The later commit f481cea moves the check to the routed DEF and adds a fifth case; both were run by hand
on the same layout and passed, and failed as expected.
