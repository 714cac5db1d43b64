=================================
Runs u4, u6 and u7: release 3.2
=================================

Run u4: release runs
====================

Release 3.2 is commit 1c02d09 (local tag v3.2). Its two release runs, ``signoff run signoff/kura_fcrx_900ps_compact.toml
--release`` and ``signoff run signoff/kura_fcrx_c32.toml --release``, were started 11 minutes apart in the checkout
on run u1's layouts, beside the first half of run u6.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Release run
     - kura_fcrx
     - kura_fcrx_c32
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Record
     - 19 of 19 items within 2% of runs/signoff.csv
     - 19 of 19 items
   * - Not applicable
     - frozen, antenna, rebuilt, levels, faults
     - frozen, antenna, rebuilt, levels, faults
   * - Setup at SS; hold at FF; power
     - +51.4 ps; +9.0 ps; 88.68 mW
     - +38.1 ps; +8.1 ps; 87.97 mW
   * - Time
     - 33 min
     - 33 min

The figures equal those of runs u2 and u3. Nothing was pending: the project has no signoff/pending or tb/pending file.

Run u6: release 3.2 rebuilt in a fresh clone
============================================

Run u6 rebuilt 1c02d09 (tag v3.2) in a fresh clone with the locked files beside it and an empty HOME. Its two layouts
were built first with ``make -j 2 views-kura_fcrx views-kura_fcrx_c32`` (20 min, beside the release runs of u4), then
``make signoff`` and ``make views-readback`` ran in the same clone (1 h 30 min and 38 min, after run u7). Make
found the views up to date, so ``make signoff`` went on to the sign-off runs:

* Both final DEFs equal release 3.2's bit for bit (kura_fcrx 369dba81..., kura_fcrx_c32 29ae98f0...), as
  ``make signoff``'s comparison with runs/release_32_*_def.sha256 printed.
* SIGNOFF PASS for both products, 29 checks each, the record compared; the derivative's run started when kura_fcrx's
  had ended, beside kura_fcrx's own checks.
* Every project check passed for both ("signoff-checks: kura_fcrx all passed", the same for kura_fcrx_c32), the
  abstracts compared equal (249 pins, size and outline), the layout checks' self-test passed 12 of 12, and
  ``make signoff`` ended with "signoff: all passed".
* ``make views-readback`` passed for both products, 24 of 24 comparisons each, with the figures of run u5 (kura_fcrx
  -1.74 ps on sign-off's parasitics and -9.39 ps on the layout tool's extraction; the derivative +1.23 and -5.18 ps).

Run u7: CI of release 3.2
=========================

Run u7 is ``.ci/run`` in a fresh clone of 1c02d09 with the locked files beside it and an empty HOME, started when
the release runs had ended and nothing else ran: "ci: all steps passed" in 13 min 7 s (129 min of CPU, largest
process 2.6 GB). The placed checks' self-tests passed 16 of 16. Release 3.1's CI took 12 min 28 s (run t1).
