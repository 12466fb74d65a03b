Sign-off run 8: the build of the third tree change, commit 564aa23
==================================================================

- Verdict: SIGNOFF PASS.
- Report: report.json of ``make signoff SIGNOFF_FLAGS=--record`` (``signoff run signoff/duffel_mpr.toml -j 11 --record``, signoff 1.6d) in a checkout of commit 564aa23 with an empty HOME. Synthesis, floorplan and placement came from the release build (byte-equal to the one-piece run's, ``runs/release-1.0.rst``); the tree stage and every stage after it ran from commit 564aa23's ``flow/cts.tcl``. Empty pending list. No other sign-off or make ran beside it.
- lock N/A: that checkout has no locked limits beside it. record N/A: this run wrote its own ``runs/signoff.csv`` (setup 0.320538 ns, hold 0.064079 ns, cell area 1,027,740 um2, wire 4,421,591 um, power 200.153 mW). That file is not the committed one: the tree change was taken back (``runs/clock-insertion.rst``, Third change), and the committed record stays run 7's.
- A release run of this database (``--release``, own ``--out``) was started and stopped in drc, once the corrected clock report showed the build worse than run 7 on skew; it gave no verdict.
- Sign-off's own clock figures: clock_latency_ns 3.268, clock_skew_ns 0.686 (run 7: 3.506 and 0.489), clock-pin slew at tt 149.1 ps (run 7: 141.7; bound 150), port skew 0.147 ns. In its timing folder (``timing/func/ss_100C_1v60/sta.tsv``, sink rows) the latest clk_smp sink is ``scan_lockup_0_1/GATE_N`` at 3.511 ns: the mean of that pin's early and late falling-edge arrivals (3.336 and 3.688 ns from the falling source edge, own OpenSTA session on the same SPEF).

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
     - 0.068186
     - pass
   * - func
     - ff_n40C_1v95
     - setup
     - 4.4333
     - pass
   * - func
     - ss_100C_1v60
     - hold
     - 0.37938
     - pass
   * - func
     - ss_100C_1v60
     - setup
     - 0.32054
     - pass
   * - func
     - tt_025C_1v80
     - hold
     - 0.15144
     - pass
   * - func
     - tt_025C_1v80
     - setup
     - 3.2967
     - pass
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.064079
     - pass
   * - shift
     - ff_n40C_1v95
     - setup
     - 10.969
     - pass
   * - shift
     - ss_100C_1v60
     - hold
     - 0.36533
     - pass
   * - shift
     - ss_100C_1v60
     - setup
     - 8.7558
     - pass
   * - shift
     - tt_025C_1v80
     - hold
     - 0.14915
     - pass
   * - shift
     - tt_025C_1v80
     - setup
     - 10.312
     - pass
