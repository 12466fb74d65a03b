Sign-off run 2
==============

Run: ``signoff run signoff/duffel_mpr.toml -j 12 --record`` (signoff 1.6d) at
commit cc12529 on the routed design of ``runs/routed-design.rst``, before
``signoff/pending`` existed, so its verdict is FAIL and not OPEN. Excerpt by
``scripts/signoff_excerpts.py`` from its report.json. Other figures of the run:
power 201.2 mW (activity from a simulated workload, SRAMs by their Liberty),
static IR drop 0.031 % and 0.043 % (0.77 mV) with ideal supplies at the met5
pins, DRC 0 markers over 236 KLayout rules, LVS pass, clock latency 3.329 ns,
clock skew 0.481 ns, clock-pin slew 148 ps at tt, port-register skew 0.216 ns.

- Verdict: SIGNOFF FAIL.
- Report: build/signoff_run2/report.json (signoff 1.6d).

Checks by class
---------------

- project: lock PASS, rebuilt N/A, levels N/A, goals PASS, faults N/A, record N/A.
- function: design PASS, bench PASS, coverage PASS, mutants PASS, gatesim PASS.
- logic: size PASS, equiv PASS, rtl FAIL, structure PASS, crossings PASS, frozen N/A.
- layout: placement PASS, macros PASS, grid PASS, routing PASS, antenna FAIL, power PASS, ir PASS.
- decks: drc PASS, lvs PASS.
- timing: corners PASS, parasitics PASS, slack PASS, clocks PASS, electrical FAIL, sdc PASS, constrained PASS, exceptions PASS.

Failing items
-------------

- logic/rtl/registers (fail): 1448 of 14807 registers' next states differ from the RTL: lanes[0].lane_unit.active_coef[1][0], lanes[0].lane_unit.active_coef[1][10], lanes[0].lane_unit.active_coef[1][11], lanes[0].lane_unit.active_coef[1][12], lanes[0].lane_unit.activ...
- layout/antenna/nets (fail): 1 nets break an antenna rule: engine/state_memory/net10977 on met4 at engine/state_memory/macro/addr1[7] (ratio 17327.33, at most 9389.96); see /var/cache/duffel-build/signoff/duffel_mpr/antenna/antenna.rpt
- timing/electrical/slew/func/ss_100C_1v60 (fail): 1310 pins over; worst lanes[0].lane_unit/shadow[15][53]$_DFFE_PP_/D 3.004 ns (at most 0.75), ANTENNA_74/DIODE 3.004 ns (at most 0.75)
- timing/electrical/capacitance/func/ss_100C_1v60 (fail): 4 pins over; worst lanes[0].lane_unit/history[0].copy_a/macro/dout1[4] 61.88 fF (at most 27.56), lanes[3].lane_unit/history[0].copy_b/macro/dout1[22] 32.08 fF (at most 27.56)
- timing/electrical/slew/func/tt_025C_1v80 (fail): 208 pins over; worst lanes[0].lane_unit/shadow[15][53]$_DFFE_PP_/D 1.824 ns (at most 0.75), ANTENNA_74/DIODE 1.824 ns (at most 0.75)
- timing/electrical/capacitance/func/tt_025C_1v80 (fail): 3 pins over; worst lanes[0].lane_unit/history[0].copy_a/macro/dout1[4] 58.57 fF (at most 27.56), lanes[3].lane_unit/history[0].copy_b/macro/dout1[22] 29.61 fF (at most 27.56)
- timing/electrical/slew/func/ff_n40C_1v95 (fail): 204 pins over; worst lanes[0].lane_unit/shadow[15][53]$_DFFE_PP_/D 1.272 ns (at most 0.75), ANTENNA_74/DIODE 1.272 ns (at most 0.75)
- timing/electrical/capacitance/func/ff_n40C_1v95 (fail): 1 pins over; worst lanes[0].lane_unit/history[0].copy_a/macro/dout1[4] 53.58 fF (at most 27.56)
- timing/electrical/slew/shift/ss_100C_1v60 (fail): 1310 pins over; worst lanes[0].lane_unit/shadow[15][53]$_DFFE_PP_/D 3.004 ns (at most 0.75), ANTENNA_74/DIODE 3.004 ns (at most 0.75)
- timing/electrical/capacitance/shift/ss_100C_1v60 (fail): 4 pins over; worst lanes[0].lane_unit/history[0].copy_a/macro/dout1[4] 61.88 fF (at most 27.56), lanes[3].lane_unit/history[0].copy_b/macro/dout1[22] 32.08 fF (at most 27.56)
- timing/electrical/slew/shift/tt_025C_1v80 (fail): 208 pins over; worst lanes[0].lane_unit/shadow[15][53]$_DFFE_PP_/D 1.824 ns (at most 0.75), ANTENNA_74/DIODE 1.824 ns (at most 0.75)
- timing/electrical/capacitance/shift/tt_025C_1v80 (fail): 3 pins over; worst lanes[0].lane_unit/history[0].copy_a/macro/dout1[4] 58.57 fF (at most 27.56), lanes[3].lane_unit/history[0].copy_b/macro/dout1[22] 29.61 fF (at most 27.56)
- timing/electrical/slew/shift/ff_n40C_1v95 (fail): 204 pins over; worst lanes[0].lane_unit/shadow[15][53]$_DFFE_PP_/D 1.272 ns (at most 0.75), ANTENNA_74/DIODE 1.272 ns (at most 0.75)
- timing/electrical/capacitance/shift/ff_n40C_1v95 (fail): 1 pins over; worst lanes[0].lane_unit/history[0].copy_a/macro/dout1[4] 53.58 fF (at most 27.56)
- timing/electrical/port_buffers (fail): 1 ports meet logic with no buffer or pad between: scan_clk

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
     - 0.076887
     - pass
   * - func
     - ff_n40C_1v95
     - setup
     - 3.2702
     - pass
   * - func
     - ss_100C_1v60
     - hold
     - 0.49161
     - pass
   * - func
     - ss_100C_1v60
     - setup
     - 0.20063
     - pass
   * - func
     - tt_025C_1v80
     - hold
     - 0.17354
     - pass
   * - func
     - tt_025C_1v80
     - setup
     - 2.7287
     - pass
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.037728
     - pass
   * - shift
     - ff_n40C_1v95
     - setup
     - 10.708
     - pass
   * - shift
     - ss_100C_1v60
     - hold
     - 0.32194
     - pass
   * - shift
     - ss_100C_1v60
     - setup
     - 7.8212
     - pass
   * - shift
     - tt_025C_1v80
     - hold
     - 0.12045
     - pass
   * - shift
     - tt_025C_1v80
     - setup
     - 9.8607
     - pass
