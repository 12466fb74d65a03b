Sign-off run 7: the build of the calibrated tree, commit e5f8c8c
================================================================

- Verdict: SIGNOFF PASS.
- Report: report.json of ``make signoff SIGNOFF_FLAGS=--record`` (``signoff run signoff/duffel_mpr.toml -j 11 --record``, signoff 1.6d) in a checkout of commit 077cadf with ``flow/cts.tcl`` of commit e5f8c8c (every other stage input equal to e5f8c8c's), with an empty HOME. Synthesis, floorplan and placement came from the release build (byte-equal to the one-piece run's, ``runs/release-1.0.rst``); the tree stage and every stage after it ran from the changed ``flow/cts.tcl``. Empty pending list.
- lock N/A: that checkout has no locked limits beside it; ``signoff run --only lock`` (own ``--out``) beside them at commit e91cbd6: PASS, 2 of 2 items. record N/A: this run wrote ``runs/signoff.csv``.
- A first ``make signoff`` of the same database ran its sign-off beside another build's; the kernel's out-of-memory killer stopped that sign-off (11 GB resident). This run's sign-off ran with no other sign-off beside it, but the first make's own checks were still running in the same build folder beside this run's own checks, so each own check was run once more afterwards; their figures in the README come from that last run. This make's closing line names sign-off among the failures: the first make, ending beside it, added its stopped sign-off to the shared list of failures; this run's sign-off exited 0 with SIGNOFF PASS.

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
     - 0.068365
     - pass
   * - func
     - ff_n40C_1v95
     - setup
     - 4.4798
     - pass
   * - func
     - ss_100C_1v60
     - hold
     - 0.37339
     - pass
   * - func
     - ss_100C_1v60
     - setup
     - 0.43016
     - pass
   * - func
     - tt_025C_1v80
     - hold
     - 0.16228
     - pass
   * - func
     - tt_025C_1v80
     - setup
     - 3.3726
     - pass
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.059796
     - pass
   * - shift
     - ff_n40C_1v95
     - setup
     - 10.989
     - pass
   * - shift
     - ss_100C_1v60
     - hold
     - 0.34992
     - pass
   * - shift
     - ss_100C_1v60
     - setup
     - 8.7902
     - pass
   * - shift
     - tt_025C_1v80
     - hold
     - 0.14964
     - pass
   * - shift
     - tt_025C_1v80
     - setup
     - 10.339
     - pass
