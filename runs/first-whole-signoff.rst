First whole sign-off run
========================

Run: ``signoff run signoff/duffel_mpr.toml -j 8`` (signoff 1.6d, 4,020 s) on the
first routed database: placement of commit eec05dc, clock trees from the tree
builder (``flow/cts.tcl`` of commit c64b4eb), global and detailed route, fill
and GDS by ``make finish``. Whole-run figures from its report.json.

What the run showed
-------------------

- Verdict SIGNOFF FAIL: 17 checks passed (DRC, LVS, slack, routing, grid,
  macros, placement, goals among them); failed: gatesim, equiv, rtl,
  structure, crossings, antenna, power, ir, parasitics, clocks, electrical,
  exceptions, record.
- Setup met at every corner and mode: worst +0.470 ns (func, ss_100C_1v60,
  ``gen_sat[3]`` to ``input_stage/sample_index[4]``).
- Hold met at every corner and mode: worst +0.029 ns at ff_n40C_1v95, +0.091 ns
  at tt_025C_1v80.
- Mean clk_smp arrival with extracted wires: 3.735 ns at ss (the placement
  estimate of the same tree read 4.66 ns). Clock skew 1.545 ns; clock-pin slew
  up to 929 ps at tt against sign-off's 150 ps (3,650 of 14,403 pins over).
- Port registers of clk_smp up to 0.631 ns from the mean at ss (at most 0.5).

Causes and fixes
----------------

- gatesim, equiv, rtl, structure, crossings, power, ir: the netlist reader
  refuses ``clk_host_trunk0``, a cell with the name of a net. The tree and
  ECO stages now give every new net a name of its own.
- parasitics: the same 25 clock nets read without parasitics; same cause.
- clocks (slew, port skew): tree-builder leaves of up to 30 registers and
  gate copies spread over 400 um. Replaced by the uniform-depth tree of
  ``flow/cts.tcl`` with leaf loads sized for 150 ps at tt.
- electrical: 1,576 pins over the 0.75 ns slew limit at ss, worst the
  ``tap_data`` broadcast from ``engine/tap_unit`` to the 64 shadow registers
  of the four lanes (2.95 ns). Left by the flow's repair on global-route
  estimates; the ECO stage repairs on sign-off's parasitics.
- antenna: three nets into SRAM address pins and a gate copy; the ECO stage
  repeats antenna repair.
- exceptions: the constraint file was edited while this run was reading it,
  so its line numbers do not match the committed file; judged again on the
  next run.
- record: no runs/signoff.csv yet.

Excerpt
-------

Checks by class (run 1)
-----------------------

- project: lock PASS, rebuilt N/A, levels N/A, goals PASS, faults N/A, record ERROR.
- function: design PASS, bench PASS, coverage PASS, mutants PASS, gatesim ERROR.
- logic: size PASS, equiv ERROR, rtl ERROR, structure ERROR, crossings ERROR, frozen N/A.
- layout: placement PASS, macros PASS, grid PASS, routing PASS, antenna FAIL, power ERROR, ir ERROR.
- decks: drc PASS, lvs PASS.
- timing: corners PASS, parasitics FAIL, slack PASS, clocks FAIL, electrical FAIL, sdc PASS, constrained PASS, exceptions FAIL.

Failing items
-------------

- project/record/run (error): runs/signoff.csv has no row for duffel_mpr: run once with --record, and commit it
- function/gatesim/final/build (error): yosys exited with 1: /var/cache/duffel-build/signoff/duffel_mpr/layout/final.v:124925: ERROR: Cannot add cell '\clk_host_trunk0' because a signal with the same name was already created at /var/cache/duffel-build/signoff/duffel_mpr/layout...
- logic/equiv/run (error): yosys exited with 1: /var/cache/duffel-build/signoff/duffel_mpr/layout/final.v:124925: ERROR: Cannot add cell '\clk_host_trunk0' because a signal with the same name was already created at /var/cache/duffel-build/signoff/duffel_mpr/layout...
- logic/rtl/run (error): yosys exited with 1: /var/cache/duffel-build/signoff/duffel_mpr/layout/final.v:124925: ERROR: Cannot add cell '\clk_host_trunk0' because a signal with the same name was already created at /var/cache/duffel-build/signoff/duffel_mpr/layout...
- logic/structure/run (error): yosys exited with 1: /var/cache/duffel-build/signoff/duffel_mpr/layout/final.v:124925: ERROR: Cannot add cell '\clk_host_trunk0' because a signal with the same name was already created at /var/cache/duffel-build/signoff/duffel_mpr/layout...
- logic/crossings/run (error): yosys exited with 1: /var/cache/duffel-build/signoff/duffel_mpr/layout/final.v:124925: ERROR: Cannot add cell '\clk_host_trunk0' because a signal with the same name was already created at /var/cache/duffel-build/signoff/duffel_mpr/layout...
- layout/antenna/nets (fail): 3 nets break an antenna rule: lanes[0].lane_unit/history[0].copy_b/net11863 on met4 at lanes[0].lane_unit/history[0].copy_b/macro/addr1[5] (ratio 20150.00, at most 17057.96), engine/state_memory/net15601 on met4 at engine/state_memory/ma...
- layout/power/run (error): yosys exited with 1: /var/cache/duffel-build/signoff/duffel_mpr/layout/final.v:124925: ERROR: Cannot add cell '\clk_host_trunk0' because a signal with the same name was already created at /var/cache/duffel-build/signoff/duffel_mpr/layout...
- layout/ir/run (error): yosys exited with 1: /var/cache/duffel-build/signoff/duffel_mpr/layout/final.v:124925: ERROR: Cannot add cell '\clk_host_trunk0' because a signal with the same name was already created at /var/cache/duffel-build/signoff/duffel_mpr/layout...
- timing/parasitics/ss_100C_1v60 (fail): 25 of 117979 loaded nets have no or partial parasitics (unrouted or open?): clk_smp_trunk0, clk_ref_trunk0, clk_ref_trunk1, clk_host_trunk0, clk_host_trunk1 and 20 more
- timing/parasitics/tt_025C_1v80 (fail): 25 of 117979 loaded nets have no or partial parasitics (unrouted or open?): clk_smp_trunk0, clk_ref_trunk0, clk_ref_trunk1, clk_host_trunk0, clk_host_trunk1 and 20 more
- timing/parasitics/ff_n40C_1v95 (fail): 25 of 117979 loaded nets have no or partial parasitics (unrouted or open?): clk_smp_trunk0, clk_ref_trunk0, clk_ref_trunk1, clk_host_trunk0, clk_host_trunk1 and 20 more
- timing/clocks/port_skew/func/ss_100C_1v60/clk_smp (fail): 0.63083 ns (at most 0.5), lanes[0].lane_unit/partial_q[0]$_DFF_P_/CLK at 3.105, mean 3.735; 12 of 90 port registers over
- timing/clocks/slew/func/tt_025C_1v80 (fail): 928.59 ps (at most 150), lanes[1].lane_unit/shadow[1][37]$_DFFE_PP_/CLK; 3650 of 14403 pins over
- timing/clocks/slew/shift/tt_025C_1v80 (fail): 928.59 ps (at most 150), lanes[1].lane_unit/shadow[1][37]$_DFFE_PP_/CLK; 3650 of 14403 pins over
- timing/electrical/slew/func/ss_100C_1v60 (fail): 1576 pins over; worst lanes[0].lane_unit/shadow[0][42]$_DFFE_PP_/D 2.949 ns (at most 0.75), lanes[0].lane_unit/shadow[15][42]$_DFFE_PP_/D 2.949 ns (at most 0.75)
- timing/electrical/capacitance/func/ss_100C_1v60 (fail): 6 pins over; worst clkbuf_5_7_0_clk_smp_trunk0_regs/X 356.3 fF (at most 330.5), clkbuf_5_4_0_clk_smp_trunk0_regs/X 355.1 fF (at most 330.5)
- timing/electrical/slew/func/tt_025C_1v80 (fail): 462 pins over; worst lanes[0].lane_unit/shadow[0][42]$_DFFE_PP_/D 1.767 ns (at most 0.75), lanes[0].lane_unit/shadow[1][42]$_DFFE_PP_/D 1.767 ns (at most 0.75)
- timing/electrical/capacitance/func/tt_025C_1v80 (fail): 2 pins over; worst lanes[3].lane_unit/history[0].copy_b/macro/dout1[19] 29.57 fF (at most 27.56), lanes[3].lane_unit/history[0].copy_b/macro/dout1[22] 29.36 fF (at most 27.56)
- timing/electrical/slew/func/ff_n40C_1v95 (fail): 195 pins over; worst lanes[0].lane_unit/shadow[0][53]$_DFFE_PP_/D 1.236 ns (at most 0.75), lanes[0].lane_unit/shadow[1][53]$_DFFE_PP_/D 1.236 ns (at most 0.75)
- timing/electrical/slew/shift/ss_100C_1v60 (fail): 1576 pins over; worst lanes[0].lane_unit/shadow[0][42]$_DFFE_PP_/D 2.949 ns (at most 0.75), lanes[0].lane_unit/shadow[15][42]$_DFFE_PP_/D 2.949 ns (at most 0.75)
- timing/electrical/capacitance/shift/ss_100C_1v60 (fail): 6 pins over; worst clkbuf_5_7_0_clk_smp_trunk0_regs/X 356.3 fF (at most 330.5), clkbuf_5_4_0_clk_smp_trunk0_regs/X 355.1 fF (at most 330.5)
- timing/electrical/slew/shift/tt_025C_1v80 (fail): 462 pins over; worst lanes[0].lane_unit/shadow[0][42]$_DFFE_PP_/D 1.767 ns (at most 0.75), lanes[0].lane_unit/shadow[1][42]$_DFFE_PP_/D 1.767 ns (at most 0.75)
- timing/electrical/capacitance/shift/tt_025C_1v80 (fail): 2 pins over; worst lanes[3].lane_unit/history[0].copy_b/macro/dout1[19] 29.57 fF (at most 27.56), lanes[3].lane_unit/history[0].copy_b/macro/dout1[22] 29.36 fF (at most 27.56)
- timing/electrical/slew/shift/ff_n40C_1v95 (fail): 195 pins over; worst lanes[0].lane_unit/shadow[0][53]$_DFFE_PP_/D 1.236 ns (at most 0.75), lanes[0].lane_unit/shadow[1][53]$_DFFE_PP_/D 1.236 ns (at most 0.75)
- timing/electrical/port_buffers (fail): 1 ports meet logic with no buffer or pad between: scan_clk
- timing/exceptions/reasons (fail): 1 of 20 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_case_analysis at constraints/duffel_mpr.sdc:81
- timing/exceptions/paths (fail): 6 of 20 exceptions match no path in any mode: set_max_delay at constraints/duffel_mpr.sdc:60, set_max_delay at constraints/duffel_mpr.sdc:61, set_false_path at constraints/duffel_mpr.sdc:62, set_false_path at constraints/duffel_mpr.sdc:6...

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
     - 0.028912
     - pass
   * - func
     - ff_n40C_1v95
     - setup
     - 3.4089
     - pass
   * - func
     - ss_100C_1v60
     - hold
     - 0.30979
     - pass
   * - func
     - ss_100C_1v60
     - setup
     - 0.47025
     - pass
   * - func
     - tt_025C_1v80
     - hold
     - 0.091017
     - pass
   * - func
     - tt_025C_1v80
     - setup
     - 2.9578
     - pass
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.028912
     - pass
   * - shift
     - ff_n40C_1v95
     - setup
     - 11.069
     - pass
   * - shift
     - ss_100C_1v60
     - hold
     - 0.30979
     - pass
   * - shift
     - ss_100C_1v60
     - setup
     - 8.7882
     - pass
   * - shift
     - tt_025C_1v80
     - hold
     - 0.091017
     - pass
   * - shift
     - tt_025C_1v80
     - setup
     - 10.39
     - pass
