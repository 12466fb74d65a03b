Sign-off run 15: layout of commit 8603528 (ECO clock-pin and long-net mends); release 1.3
==========================================================================================

- Verdict: SIGNOFF PASS; 29 checks pass, not applicable frozen, rebuilt,
  levels, faults, record; empty pending list (``make signoff
  SIGNOFF_FLAGS=--record``, signoff 1.6d, empty HOME, checkout of commit
  8603528; report ``build/signoff/duffel_mpr/report.json``).
- Database: ``7_eco`` of that checkout. Synthesis, floorplan and placement
  came from run 13's build (commit d119404), the tree stage to ``6_final``
  and its sign-off parasitics from run 14's build (commit 9d74867); the
  content stamps kept them, since their inputs equal those of commit
  8603528. Only the ECO and what follows it ran: ``flow/eco.tcl`` changed.
- ``make signoff`` 05:13 to 07:01 UTC: ECO prepare 9 minutes, ECO route
  and finish 40 minutes (attempt 1 clean), sign-off with the own checks
  beside it 50 minutes, clock report and hold share after it 9 minutes.
- Global route (run 14's, the same ``5_1_grt``): no overflow, 24.56 % of
  met1 to met4. Detailed route and ECO route: 0 violations; 4,624,486 um of
  wire, met5 none; 0 antenna nets.
- Starting utilization 48.00 % after global placement (own check util).
- Own checks of the same make: util, scan, xcheck, hold-reports, views and
  check-views, check-spares, clock-report, hold-share pass.
- ``runs/signoff.csv`` holds this run's figures (``--record``).

What the ECO changes, and what it gained
----------------------------------------

- Clock-pin slew step: each clkdlybuf4s*_1 steps to its _2 size.
  ``clk_smp_leaf_148`` went from clkdlybuf4s15_1 to _2; its five registers
  read 159.98 ps at tt on run 14. On run 14's extraction the _2 size gives
  0.095 ns at tt and 0.156 ns at ss at those pins (probe). Sign-off's clocks
  item passes: worst 148.78 ps at tt, 0 of 14,513 pins over 150 ps.
- Third electrical round: a net still over the bound in the last driver
  round keeps its driver and gets the halfway split of its loads over the
  bound; estimate margin 35 % (bound 0.4875 ns). ``wire15563`` (net15560, 920
  um to its loads, 20 antenna diodes; run 14: 0.773 ns at ss) and
  ``wire15565`` (about 900 um) got ``eco_split_3_1_*`` buf_8 cells halfway, both
  at buf_12. Sign-off's electrical item passes: 0 pins over at every corner
  and mode; worst slew 0.139 ns at ss (an SRAM address pin).
- A trial of the ECO with only the 35 % margin (same day, stopped in its
  route) left net15560 unsplit at buf_16: the estimate read its loads under
  0.4875 ns after the third round.
- The rest of the round as in run 14: 11 far-load buffers on 10 nets, 17
  clock cells sized up, 8 lockup drivers sized on the extraction
  (clkdlybuf4s15_1 to s50_1), 0 NPC pairs.

Passed
------

- slack in both modes at every corner: setup worst +0.337 ns (func, ss);
  hold func and shift ss +0.364, tt +0.128, ff +0.058 ns.
- clocks: clock-pin slew 148.78 ps at tt
  (``host/u_outbound_fifo/read_data[32]$_DFFE_PN0P_/CLK``); port-register
  skew 0.238 ns at most (clk_smp, ss; limit 0.5), scan_clk 0.236 ns (limit
  1.2).
- Own clock report on this run's SPEF: every domain within 3.5 ns and 0.6 ns
  at ss, tt and ff (table below).
- hold-share: 28 hold cells, 290.3 um2 of 1,052,861.0 um2, 0.03 %; tt hold
  +0.128 ns in both modes.
- views and check-views: func and shift Libertys at ss, tt and ff within
  7.7 ps of flat timing (func ss setup at ``scan_in[3]``), 151 ports
  compared in each; LEF pass.
- hold-reports: no endpoint below zero; under 0.1 ns: 25 (func) and 29
  (shift) at ff, none at ss and tt.
- Phase window (``make window-slacks`` on this run's SPEF, func paths): early
  end +0.067 ns (ff, ``epoch/strobe_epoch[10]``), late end +8.180 ns (ss).
- crossings PASS; scan report PASS (8 chains, balance 4.95 %, 8 lockups,
  chains start and end on clk_smp); drc, lvs, antenna, ir PASS.
- mutants 26 of 30 and 20 of 20 control; survivors 4, 12, 20, 28
  (verification plan, "Mutant survivors").
- power 204.8 mW at tt, func, workload run (SRAMs 64.0 mW).

Clock report at ss (own check, this run's SPEF)
-----------------------------------------------

=========  =====  ========  ========  ========  ========
clock      sinks  mean      latest    earliest  skew
=========  =====  ========  ========  ========  ========
clk_smp    13901  2.932     3.239     2.668     0.570
clk_ref    20     3.037     3.046     3.024     0.022
clk_host   612    2.976     3.088     2.818     0.270
scan_clk   14533  3.159     3.464     2.893     0.570
=========  =====  ========  ========  ========  ========

- Falling-edge sinks (lockups) at ss: clk_smp latest 2.983 ns, scan_clk
  3.279 ns; rising-edge registers set every latest figure.
- At tt: clk_smp and scan_clk skew 0.295 ns, latest 1.908 ns; at ff 0.184
  ns, latest 1.254 ns.
- Crossing pairs clk_ref to clk_smp: 0.187 ns at ss (17 pairs).

Margins left
------------

- Clock-pin slew at tt: 148.78 ps against 150 ps (a clk_host register).
- scan_clk insertion at ss: 3.464 ns against 3.5 ns.
- Hold at ff: +0.058 ns in both modes.
- Phase window early end at ff: +0.067 ns.
- Scan chain balance: 4.95 % against 5 %.

Cells: 107,677 in the synthesised netlist (sign-off's ``synth_cells``; the
same synthesis as runs 12 to 14); 105,055 without buffers and ties.

Excerpts
--------

Produced by ``scripts/signoff_excerpts.py REPORT_JSON 8603528``; every status
and figure is sign-off's.

- Verdict: SIGNOFF PASS.
- Report: build/signoff/duffel_mpr/report.json (signoff 1.6d).

Checks by class
---------------

- project: lock PASS, rebuilt N/A, levels N/A, goals PASS, faults N/A, record N/A.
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
     - 0.058323
     - pass
   * - func
     - ff_n40C_1v95
     - setup
     - 3.2049
     - pass
   * - func
     - ss_100C_1v60
     - hold
     - 0.36381
     - pass
   * - func
     - ss_100C_1v60
     - setup
     - 0.33733
     - pass
   * - func
     - tt_025C_1v80
     - hold
     - 0.12781
     - pass
   * - func
     - tt_025C_1v80
     - setup
     - 2.7925
     - pass
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.058323
     - pass
   * - shift
     - ff_n40C_1v95
     - setup
     - 11.155
     - pass
   * - shift
     - ss_100C_1v60
     - hold
     - 0.36381
     - pass
   * - shift
     - ss_100C_1v60
     - setup
     - 9.1221
     - pass
   * - shift
     - tt_025C_1v80
     - hold
     - 0.12781
     - pass
   * - shift
     - tt_025C_1v80
     - setup
     - 10.557
     - pass
