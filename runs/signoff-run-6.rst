Sign-off excerpts, commit a798d22
=================================

- Verdict: SIGNOFF PASS.
- Report: report.json of ``make signoff SIGNOFF_FLAGS=--record`` (``signoff run signoff/duffel_mpr.toml -j 11 --record``, signoff 1.6d) in the clean checkout of the release build, at commit a798d22, on the ECO database rebuilt with the fixes of run 5 (``runs/release-build.rst``); empty pending list.
- lock N/A: that checkout has no locked limits beside it; the release run compares them.

Checks by class
---------------

- project: lock N/A, rebuilt N/A, levels N/A, goals PASS, faults N/A, record N/A.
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
