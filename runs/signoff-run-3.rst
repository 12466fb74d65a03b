Sign-off excerpts, commit 323129d
=================================

- Verdict: SIGNOFF FAIL.
- Report: report.json of ``signoff run signoff/duffel_mpr.toml -D flow=build/flowB -D final=6_final -j 12 --record`` (signoff 1.6d), the closure layout before the ECO.

Checks by class
---------------

- project: lock PASS, rebuilt N/A, levels N/A, goals PASS, faults N/A, record N/A.
- function: design PASS, bench PASS, coverage PASS, mutants PASS, gatesim PASS.
- logic: size PASS, equiv PASS, rtl PASS, structure PASS, crossings PASS, frozen N/A.
- layout: placement PASS, macros PASS, grid PASS, routing PASS, antenna FAIL, power PASS, ir PASS.
- decks: drc PASS, lvs PASS.
- timing: corners PASS, parasitics PASS, slack PASS, clocks FAIL, electrical FAIL, sdc PASS, constrained PASS, exceptions PASS.

Failing items
-------------

- layout/antenna/pending/nets (fail): nothing fails under the pending row duffel_mpr:antenna:nets: remove the row
- timing/clocks/slew/func/tt_025C_1v80 (fail): 155.77 ps (at most 150), lanes[2].lane_unit/capture_b[0][9]$_DFF_P_/CLK; 4 of 14403 pins over
- timing/clocks/slew/shift/tt_025C_1v80 (fail): 155.77 ps (at most 150), lanes[2].lane_unit/capture_b[0][9]$_DFF_P_/CLK; 4 of 14403 pins over
- timing/electrical/slew/func/ss_100C_1v60 (fail): 255 pins over; worst sram_in_buffer_336/A 1.074 ns (at most 0.75), place12342/A 1.074 ns (at most 0.75)
- timing/electrical/slew/shift/ss_100C_1v60 (fail): 255 pins over; worst sram_in_buffer_336/A 1.074 ns (at most 0.75), place12342/A 1.074 ns (at most 0.75)
- timing/electrical/pending/capacitance/* (fail): nothing fails under the pending row duffel_mpr:electrical:capacitance/*: remove the row
- timing/electrical/pending/port_buffers (fail): nothing fails under the pending row duffel_mpr:electrical:port_buffers: remove the row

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
     - 0.053977
     - pass
   * - func
     - ff_n40C_1v95
     - setup
     - 3.4518
     - pass
   * - func
     - ss_100C_1v60
     - hold
     - 0.41547
     - pass
   * - func
     - ss_100C_1v60
     - setup
     - 0.31151
     - pass
   * - func
     - tt_025C_1v80
     - hold
     - 0.14828
     - pass
   * - func
     - tt_025C_1v80
     - setup
     - 3.0261
     - pass
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.036379
     - pass
   * - shift
     - ff_n40C_1v95
     - setup
     - 10.931
     - pass
   * - shift
     - ss_100C_1v60
     - hold
     - 0.2722
     - pass
   * - shift
     - ss_100C_1v60
     - setup
     - 8.486
     - pass
   * - shift
     - tt_025C_1v80
     - hold
     - 0.11068
     - pass
   * - shift
     - tt_025C_1v80
     - setup
     - 10.196
     - pass
