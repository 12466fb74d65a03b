Sign-off excerpts, release run 1.3, commit 12fd7a8
===================================================

- Verdict: SIGNOFF PASS, 30 checks pass (lock and record among them); not
  applicable: frozen, rebuilt, levels, faults.
- Report: report.json of ``signoff run signoff/duffel_mpr.toml --release -j 11
  --out /var/cache/signoff_release_1.3`` (signoff 1.6d, empty HOME) in a clean
  clone of commit 12fd7a8 beside the locked limits, ``build/`` a link to the
  build of sign-off run 15; database ``7_eco`` of run 15 (flow files of
  commit 8603528). Lock compared with the locked limits (0 of 1 locked files
  missing or changed); record compared with run 15's figures in
  ``runs/signoff.csv`` (19 of 19 items, each figure as recorded); empty
  pending list. Run time 40 minutes (07:17 to 07:57 UTC); nothing else ran
  beside it.
- Produced by ``scripts/signoff_excerpts.py REPORT_JSON 12fd7a8``; every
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
     - 0.058323
     - pass
   * - func
     - ff_n40C_1v95
     - setup
     - 3.2049
     - pass
   * - func
     - ss_100C_1v60
     - hold
     - 0.36381
     - pass
   * - func
     - ss_100C_1v60
     - setup
     - 0.33733
     - pass
   * - func
     - tt_025C_1v80
     - hold
     - 0.12781
     - pass
   * - func
     - tt_025C_1v80
     - setup
     - 2.7925
     - pass
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.058323
     - pass
   * - shift
     - ff_n40C_1v95
     - setup
     - 11.155
     - pass
   * - shift
     - ss_100C_1v60
     - hold
     - 0.36381
     - pass
   * - shift
     - ss_100C_1v60
     - setup
     - 9.1221
     - pass
   * - shift
     - tt_025C_1v80
     - hold
     - 0.12781
     - pass
   * - shift
     - tt_025C_1v80
     - setup
     - 10.557
     - pass
