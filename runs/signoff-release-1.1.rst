Sign-off excerpts, release run 1.1, commit e4b17c7
==================================================

- Verdict: SIGNOFF PASS, 30 checks pass (lock and record among them); not
  applicable: frozen, rebuilt, levels, faults.
- Report: report.json of ``signoff run signoff/duffel_mpr.toml --release -j 11
  --out /var/cache/signoff_release_1.1`` (signoff 1.6d) in a working checkout
  at commit e4b17c7 beside the locked limits, ``build/`` a link to the run-10
  build; database ``7_eco`` of sign-off run 10 (flow files of commit cf7515e).
  Lock compared with the locked limits (0 of 1 locked files missing or
  changed); record compared with run 10's figures in ``runs/signoff.csv`` (17
  figures, each equal); empty pending list.
- Produced by ``scripts/signoff_excerpts.py REPORT_JSON e4b17c7``; every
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
     - 0.067844
     - pass
   * - func
     - ff_n40C_1v95
     - setup
     - 4.3548
     - pass
   * - func
     - ss_100C_1v60
     - hold
     - 0.44681
     - pass
   * - func
     - ss_100C_1v60
     - setup
     - 0.49081
     - pass
   * - func
     - tt_025C_1v80
     - hold
     - 0.15674
     - pass
   * - func
     - tt_025C_1v80
     - setup
     - 3.3933
     - pass
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.064659
     - pass
   * - shift
     - ff_n40C_1v95
     - setup
     - 10.896
     - pass
   * - shift
     - ss_100C_1v60
     - hold
     - 0.43279
     - pass
   * - shift
     - ss_100C_1v60
     - setup
     - 8.4207
     - pass
   * - shift
     - tt_025C_1v80
     - hold
     - 0.15438
     - pass
   * - shift
     - tt_025C_1v80
     - setup
     - 10.178
     - pass
