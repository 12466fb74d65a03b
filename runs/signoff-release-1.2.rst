Sign-off excerpts, release run 1.2, commit 78f7739
===================================================

- Verdict: SIGNOFF PASS, 30 checks pass (lock and record among them); not
  applicable: frozen, rebuilt, levels, faults.
- Report: report.json of ``signoff run signoff/duffel_mpr.toml --release -j 11
  --out /var/cache/signoff_release_1.2`` (signoff 1.6d, empty HOME) in a clean
  clone of commit 78f7739 beside the locked limits, ``build/`` a link to the
  one-piece build of release 1.2; database ``7_eco`` of sign-off run 11 (flow
  files of commit 71ba793). Lock compared with the locked limits (0 of 1
  locked files missing or changed); record compared with run 11's figures in
  ``runs/signoff.csv`` (19 of 19 items, each figure equal); empty pending
  list. Run time 42 minutes (16:35 to 17:17); nothing else ran beside it but
  ``make window-slacks`` (three 8-thread sessions, the first minutes).
- Produced by ``scripts/signoff_excerpts.py REPORT_JSON 78f7739``; every
  status and figure is sign-off's.

Checks by class
---------------

- project: lock PASS, rebuilt N/A, levels N/A, goals PASS, faults N/A, record PASS.
- function: design PASS, bench PASS, coverage PASS, mutants PASS, gatesim PASS.
- logic: size PASS, equiv PASS, rtl PASS, structure PASS, crossings PASS, frozen N/A.
- layout: placement PASS, macros PASS, grid PASS, routing PASS, antenna PASS, power PASS, ir PASS.
- decks: drc PASS, lvs PASS.
- timing: corners PASS, parasitics PASS, slack PASS, clocks PASS, electrical PASS, sdc PASS, constrained PASS, exceptions PASS.

Failing items
-------------

- none

Worst setup and hold
--------------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - worst slack (ns)
     - status
   * - func
     - ff_n40C_1v95
     - hold
     - 0.082876
     - pass
   * - func
     - ff_n40C_1v95
     - setup
     - 3.0518
     - pass
   * - func
     - ss_100C_1v60
     - hold
     - 0.51313
     - pass
   * - func
     - ss_100C_1v60
     - setup
     - 0.49036
     - pass
   * - func
     - tt_025C_1v80
     - hold
     - 0.20922
     - pass
   * - func
     - tt_025C_1v80
     - setup
     - 2.5738
     - pass
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.096633
     - pass
   * - shift
     - ff_n40C_1v95
     - setup
     - 11.059
     - pass
   * - shift
     - ss_100C_1v60
     - hold
     - 0.48442
     - pass
   * - shift
     - ss_100C_1v60
     - setup
     - 8.8121
     - pass
   * - shift
     - tt_025C_1v80
     - hold
     - 0.18796
     - pass
   * - shift
     - tt_025C_1v80
     - setup
     - 10.391
     - pass
