Sign-off excerpts, commit 5c8bb6c
=================================

- Verdict: SIGNOFF FAIL.
- Report: report.json of ``signoff run signoff/duffel_mpr.toml -j 11 --record --out build/signoff_record`` (signoff 1.6d), in a clean checkout of commit 5c8bb6c whose ``make signoff`` had built every stage to ``7_eco``; empty pending list.
- lock N/A: that checkout has no locked limits beside it; run 6 compares them.
- Findings and fixes: ``runs/release-build.rst``.

Checks by class
---------------

- project: lock N/A, rebuilt N/A, levels N/A, goals PASS, faults N/A, record N/A.
- function: design PASS, bench PASS, coverage PASS, mutants PASS, gatesim PASS.
- logic: size PASS, equiv PASS, rtl PASS, structure PASS, crossings PASS, frozen N/A.
- layout: placement PASS, macros PASS, grid PASS, routing PASS, antenna PASS, power PASS, ir PASS.
- decks: drc FAIL, lvs PASS.
- timing: corners PASS, parasitics PASS, slack FAIL, clocks PASS, electrical FAIL, sdc PASS, constrained PASS, exceptions PASS.

Failing items
-------------

- decks/drc/rule/npc.2 (fail): 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1617.90, 678.38) in duffel_mpr
- timing/slack/setup/func/ss_100C_1v60 (fail): -3.6605 ns (at least 0), scan_lockup_6_1/Q to clkrst/ref_reset/first_stage$_DFF_PN0_/SCD; 1 of 36058 endpoints miss, by 3.66 ns in all
- timing/slack/setup/func/tt_025C_1v80 (fail): -2.8252 ns (at least 0), scan_lockup_6_1/Q to clkrst/ref_reset/first_stage$_DFF_PN0_/SCD; 1 of 36058 endpoints miss, by 2.825 ns in all
- timing/slack/setup/func/ff_n40C_1v95 (fail): -2.4642 ns (at least 0), scan_lockup_6_1/Q to clkrst/ref_reset/first_stage$_DFF_PN0_/SCD; 1 of 36058 endpoints miss, by 2.464 ns in all
- timing/electrical/slew/func/ss_100C_1v60 (fail): 8 pins over; worst sram_in_buffer_335/A 0.8812 ns (at most 0.75), ANTENNA_4899/DIODE 0.8811 ns (at most 0.75)
- timing/electrical/slew/shift/ss_100C_1v60 (fail): 8 pins over; worst sram_in_buffer_335/A 0.8812 ns (at most 0.75), ANTENNA_4899/DIODE 0.8811 ns (at most 0.75)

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
     - 0.062184
     - pass
   * - func
     - ff_n40C_1v95
     - setup
     - -2.4642
     - fail
   * - func
     - ss_100C_1v60
     - hold
     - 0.3791
     - pass
   * - func
     - ss_100C_1v60
     - setup
     - -3.6605
     - fail
   * - func
     - tt_025C_1v80
     - hold
     - 0.14956
     - pass
   * - func
     - tt_025C_1v80
     - setup
     - -2.8252
     - fail
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.062184
     - pass
   * - shift
     - ff_n40C_1v95
     - setup
     - 10.787
     - pass
   * - shift
     - ss_100C_1v60
     - hold
     - 0.36407
     - pass
   * - shift
     - ss_100C_1v60
     - setup
     - 8.0937
     - pass
   * - shift
     - tt_025C_1v80
     - hold
     - 0.14956
     - pass
   * - shift
     - tt_025C_1v80
     - setup
     - 9.9956
     - pass
