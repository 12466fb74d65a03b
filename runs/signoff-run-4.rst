Sign-off excerpts, commit e30ac28
=================================

- Verdict: SIGNOFF FAIL.
- Report: report.json of ``signoff run signoff/duffel_mpr.toml -D flow=build/flowB -D final=7_eco -j 12 --record --out build/signoff_run4`` (signoff 1.6d), the ECO database of the closure layout, run with an empty pending list.

Checks by class
---------------

- project: lock PASS, rebuilt N/A, levels N/A, goals PASS, faults N/A, record N/A.
- function: design PASS, bench PASS, coverage PASS, mutants PASS, gatesim PASS.
- logic: size PASS, equiv PASS, rtl PASS, structure PASS, crossings PASS, frozen N/A.
- layout: placement PASS, macros PASS, grid PASS, routing PASS, antenna PASS, power PASS, ir PASS.
- decks: drc PASS, lvs PASS.
- timing: corners PASS, parasitics PASS, slack PASS, clocks PASS, electrical FAIL, sdc PASS, constrained PASS, exceptions PASS.

Failing items
-------------

- timing/electrical/slew/func/ss_100C_1v60 (fail): 85 pins over; worst sram_in_buffer_336/A 5.985 ns (at most 0.75), place12342/A 5.985 ns (at most 0.75)
- timing/electrical/capacitance/func/ss_100C_1v60 (fail): 3 pins over; worst wire14847/X 322.2 fF (at most 81.49), wire14848/X 300.9 fF (at most 181.3)
- timing/electrical/slew/func/tt_025C_1v80 (fail): 26 pins over; worst sram_in_buffer_336/A 3.594 ns (at most 0.75), place12342/A 3.594 ns (at most 0.75)
- timing/electrical/capacitance/func/tt_025C_1v80 (fail): 3 pins over; worst wire14847/X 306.2 fF (at most 130), wire14848/X 287.3 fF (at most 281.1)
- timing/electrical/slew/func/ff_n40C_1v95 (fail): 26 pins over; worst sram_in_buffer_336/A 2.404 ns (at most 0.75), place12342/A 2.404 ns (at most 0.75)
- timing/electrical/capacitance/func/ff_n40C_1v95 (fail): 1 pins over; worst wire14847/X 273.5 fF (at most 174)
- timing/electrical/slew/shift/ss_100C_1v60 (fail): 85 pins over; worst sram_in_buffer_336/A 5.985 ns (at most 0.75), place12342/A 5.985 ns (at most 0.75)
- timing/electrical/capacitance/shift/ss_100C_1v60 (fail): 3 pins over; worst wire14847/X 322.2 fF (at most 81.49), wire14848/X 300.9 fF (at most 181.3)
- timing/electrical/slew/shift/tt_025C_1v80 (fail): 26 pins over; worst sram_in_buffer_336/A 3.594 ns (at most 0.75), place12342/A 3.594 ns (at most 0.75)
- timing/electrical/capacitance/shift/tt_025C_1v80 (fail): 3 pins over; worst wire14847/X 306.2 fF (at most 130), wire14848/X 287.3 fF (at most 281.1)
- timing/electrical/slew/shift/ff_n40C_1v95 (fail): 26 pins over; worst sram_in_buffer_336/A 2.404 ns (at most 0.75), place12342/A 2.404 ns (at most 0.75)
- timing/electrical/capacitance/shift/ff_n40C_1v95 (fail): 1 pins over; worst wire14847/X 273.5 fF (at most 174)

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
     - 0.05376
     - pass
   * - func
     - ff_n40C_1v95
     - setup
     - 3.4522
     - pass
   * - func
     - ss_100C_1v60
     - hold
     - 0.41534
     - pass
   * - func
     - ss_100C_1v60
     - setup
     - 0.31182
     - pass
   * - func
     - tt_025C_1v80
     - hold
     - 0.14803
     - pass
   * - func
     - tt_025C_1v80
     - setup
     - 3.0263
     - pass
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.036361
     - pass
   * - shift
     - ff_n40C_1v95
     - setup
     - 10.928
     - pass
   * - shift
     - ss_100C_1v60
     - hold
     - 0.27961
     - pass
   * - shift
     - ss_100C_1v60
     - setup
     - 8.4775
     - pass
   * - shift
     - tt_025C_1v80
     - hold
     - 0.11072
     - pass
   * - shift
     - tt_025C_1v80
     - setup
     - 10.191
     - pass
