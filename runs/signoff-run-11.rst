Sign-off run 11: release 1.2, one-piece build
=============================================

- Verdict: SIGNOFF PASS, 28 checks passed; not applicable: lock, frozen,
  rebuilt, levels, faults, record (``make signoff SIGNOFF_FLAGS=--record``,
  signoff 1.6d, empty HOME, in the one-piece build's checkout
  ``/var/cache/duffel-r12-rel``; report ``build/signoff/duffel_mpr/report.json``;
  17 figures written to ``runs/signoff.csv``).
- Database: ``7_eco`` of that build, every stage of which ran in the same
  make from an empty ``build/`` (flow files of commit 71ba793;
  ``runs/release-1.2.rst``).
- lock: N/A in that checkout (no locked limits beside it); the release run
  compares it (``runs/signoff-release-1.2.rst``).
- Beside it ran the own checks of ``make signoff`` (util, scan, xcheck,
  hold-reports, views and check-views, check-spares and its broken copy);
  nothing else. Clock report and hold share ran after it on its SPEF.
- Run time: 35 minutes (15:53 to 16:28); drc 2,083 s, the longest check.

Own checks of the same make
---------------------------

- util: starting utilization 47.99 % after global placement (48.26 % after
  repair).
- scan: report PASS (8 chains, balance 3.10 %, 0 violations) and flush PASS
  on all 8 chains; both fail on their broken copies, as they must.
- xcheck: XCHECK PASS, 2,000 cycles.
- hold-reports: 0 endpoints under 0.1 ns at ss and tt; at ff 4 (func) and 1
  (shift), none below zero; worst +0.0829 ns (func, ff).
- views, check-views: LEF pass; worst model minus flat +7.7 ps (setup, ss),
  +4.0 ps (hold, tt), +2.5 ps (hold, ff), bound 20 ps.
- check-spares: PASS, 108 of 108 groups, worst band reach 132.8 um (buf_4,
  bound 150 um); the broken copy fails on each of its 10 failure lines and
  on nothing else.
- clock-report: within 3.5 ns and 0.6 ns; at ss scan_clk 3.467 ns latest and
  0.515 ns skew, clk_smp 3.246 and 0.516; crossing pairs 0.181 ns.
- hold-share: 26 hold cells, 262.8 um2 of 1,037,929.2 um2, 0.03 %; tt hold
  +0.209 ns (func), +0.188 ns (shift).
- ``make signoff: every check passed``.

Excerpts
--------

Produced by ``scripts/signoff_excerpts.py REPORT_JSON 71ba793``; every status
and figure is sign-off's.

- Verdict: SIGNOFF PASS.
- Report: build/signoff/duffel_mpr/report.json (signoff 1.6d).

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
