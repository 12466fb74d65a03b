Sign-off excerpts, release run, commit be85472
==============================================

- Verdict: SIGNOFF PASS.
- Report: report.json of ``signoff run signoff/duffel_mpr.toml --release -D flow=build/relflow -j 11 --out build/signoff_release`` (signoff 1.6d) at commit be85472, on the release build's ECO database (the one of run 6); lock compared with the locked limits, record compared with run 6's figures; empty pending list.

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
     - 0.061732
     - pass
   * - func
     - ff_n40C_1v95
     - setup
     - 4.4913
     - pass
   * - func
     - ss_100C_1v60
     - hold
     - 0.3786
     - pass
   * - func
     - ss_100C_1v60
     - setup
     - 0.44241
     - pass
   * - func
     - tt_025C_1v80
     - hold
     - 0.1499
     - pass
   * - func
     - tt_025C_1v80
     - setup
     - 3.3847
     - pass
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.061732
     - pass
   * - shift
     - ff_n40C_1v95
     - setup
     - 10.785
     - pass
   * - shift
     - ss_100C_1v60
     - hold
     - 0.36356
     - pass
   * - shift
     - ss_100C_1v60
     - setup
     - 8.0858
     - pass
   * - shift
     - tt_025C_1v80
     - hold
     - 0.1499
     - pass
   * - shift
     - tt_025C_1v80
     - setup
     - 9.9917
     - pass
