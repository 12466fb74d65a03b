Sign-off run 10: the ECO change of commit cf7515e on the fourth tree change
==========================================================================

- Verdict: SIGNOFF PASS, 28 checks passed; not applicable: lock, frozen,
  rebuilt, levels, faults, record (``make signoff SIGNOFF_FLAGS=--record``,
  signoff 1.6d, in a checkout of commit cf7515e with an empty HOME; report
  ``build/signoff/duffel_mpr/report.json``; 17 figures written to
  ``runs/signoff.csv``).
- Database: ``7_eco`` of the build of sign-off run 9. Synthesis to placement
  from the release build, the tree stage to ``6_final`` from commit 47b2852
  (unchanged since; run 9's stages kept by their content stamps). Only the
  ECO stage and what follows it ran again, from ``flow/eco.tcl`` of commit
  cf7515e.
- lock: N/A in that checkout (no locked limits beside it). ``signoff run
  --only lock`` beside them at commit e4b17c7: PASS, 2 of 2 items.
- No other sign-off or make ran beside it. The own clock report and the
  routed picture ran beside its drc step (4 threads each).

What changed: ``flow/eco.tcl``
------------------------------

Cause of run 9's slew pin, read on sign-off's extraction of ``6_final``
(run 9's ``make eco`` parasitics step) in an own OpenROAD session:

- ``sram_in_buffer_18/A`` read 0.712 ns on the extraction of ``6_final`` and
  0.275 ns on the placement estimate. Its net, ``engine/epoch_memory/net13276``,
  is a buf_6 at 2,655 x 1,492 um driving one buf_2 at 2,630 x 1,949 um;
  extracted wire 0.193 pF on ``6_final`` and 0.211 pF after run 9's ECO,
  which rerouted it as a neighbour net: 0.766 ns.
- The ECO's first repair (``repair_design -slew_margin 20``, bound 0.6 ns)
  runs on sign-off's extraction but sizes its fixes on a wire load model
  (EST-0027): on ``6_final`` 1,183 pins stood over 0.6 ns before it and 70
  after it, ``sram_in_buffer_18/A`` unchanged at 0.712 ns. Of the 70: 13
  SRAM input-buffer nets (six of ``engine/epoch_memory``, seven of
  ``engine/state_memory``), each driven by a buf_4, buf_6 or clkbuf_8 465 to
  607 um from its load (with 13 and 12 diodes on two of them); the 1,112 um
  net of the buf_16 ``load_slew14587``; one 195 um host FIFO net; clock nets
  of clk_smp's trunk and level 3 at up to 0.62 ns; input ports; and nets that
  the repair itself had changed.
- The third round's stronger-driver step put clk_smp's root net
  (``clkrst/smp_root/mux``, mux2i_4) over its 0.525 ns bound on the
  global-route estimate; the extraction of ``6_final`` read 0.566 ns. The
  split then put ``eco_split_3_1_clkrst_smp_root_mux`` behind the root:
  clk_smp's tree 0.10 ns later, scan_clk skew 0.567 to 0.627 ns.

Fix, in ``flow/eco.tcl``:

- After the first repair, every signal net that the repair left unchanged and
  that still has a load over 0.6 ns on the extraction is mended once: loads
  further than 150 um from the driver get a buf_8 halfway (the existing far-load
  split), a net with only near loads a stronger driver. Clock nets are left.
- The third round's stronger-driver and split steps leave clock nets (signal
  type CLOCK) to the tree; sign-off and the clock report judge them on
  extraction.

ECO round (``build/flow/logs/7_eco_prepare.log``)
-------------------------------------------------

- Long nets after the first repair: 15 nets over 0.6 ns on the extraction,
  15 buffers halfway (``eco_split_0_*``), 0 near-load drivers: the 13 SRAM
  input-buffer nets, the net of ``load_slew14587`` and the net of
  ``host/u_inbound_fifo/_1723_`` (196 um from its load).
- Clock drivers sized up for the clock-pin bound: 11 cells, as in run 9.
- First round: 2,494 new, moved or rerouted cells, 13,282 nets rerouted; 192
  pins over on the global-route estimate after it, 12 after the second round,
  0 after the third. Third round: 13 drivers stronger, two buffers halfway
  from ``wire15012``; no clock net touched.
- One npc.2 pair moved. Route: one attempt, 13,660 nets changed, 0 violations
  after four passes, 0 antenna nets.

Sign-off checks
---------------

- PASS: goals (7 of 7), design, bench (18 of 18), coverage, size, structure,
  equiv (6 of 6), crossings, mutants, gatesim (24 of 24), antenna, placement,
  grid, parasitics, electrical (19 of 19), slack (45 of 45), corners, power,
  macros, exceptions, constrained, clocks (16 of 16), sdc, rtl (7 of 7),
  routing, ir, lvs, drc (3 of 3).
- electrical: 0 pins over slew, capacitance or fanout at any corner in either
  mode; 0 ports without a buffer.
- clocks: clock-pin slew at tt 147.92 ps (limit 150; run 7: 141.7),
  ``host/counters_snapshot[3]``; port skew at most 0.190 ns (scan_clk, ss,
  limit 1.2), 0.104 ns (clk_host, ss, limit 0.5).
- Worst slack (sign-off): setup +0.491 ns (func, ss); hold func ss +0.447,
  tt +0.157, ff +0.068 ns; shift ss +0.433, tt +0.154, ff +0.065 ns; shift
  setup +8.421 ns at ss.
- routing: 0 violations, 0 opens of 118,829 signal nets, 0 nets above met4;
  wire 4,424,200 um (record).
- ir: 0.031 % (vccd1, 0.55 mV), 0.043 % (vssd1, 0.766 mV); static, ideal
  supplies at the met5 pins.
- power: 196.7 mW at tt, func, workload run.
- Excerpts of ``report.json``: at the end of this record.

Own checks on the same database (``make signoff``)
--------------------------------------------------

- util: pass; starting utilization 47.84 % after global placement (release
  build's placement).
- scan: chain report PASS (8 chains, 3.10 % balance, 7 lockups); flush PASS on
  all 8 chains of the ECO netlist; the broken database and the broken chain
  fail, as they must.
- xcheck: XCHECK PASS, 2,000 cycles, no unknown control output.
- hold-reports: func ff 2 endpoints under 0.1 ns, worst +0.0678 ns; shift ff 4
  under 0.1 ns, worst +0.0647 ns (``epoch/strobe_ref`` to
  ``epoch/strobe_seen``); none below zero.
- views and check-views: LEF pass; model minus flat +7.6 ps (setup, ss,
  ``scan_in[7]``), +4.0 ps (hold, tt), +2.5 ps (hold, ff), limit 20 ps.
- hold-share: 25 hold cells, 260.2 um2 of 1,023,227.6 um2 standard-cell area,
  0.03 %; tt hold +0.157 ns (func), +0.154 ns (shift).
- clock-report on run 10's SPEF::

   clock      corner          sinks  mean_ns   max_ns   min_ns  skew_ns   slew_ns
   clk_smp    ss_100C_1v60    13791    2.711    2.895    2.519    0.376     0.237
   clk_ref    ss_100C_1v60       20    2.520    2.538    2.315    0.222     0.096
   clk_host   ss_100C_1v60      612    2.653    2.680    2.335    0.345     0.170
   scan_clk   ss_100C_1v60    14423    2.934    3.119    2.549    0.570     0.237
   crossing clk_ref to clk_smp at ss_100C_1v60: 17 pairs, worst skew 0.156 ns
   clk_smp    tt_025C_1v80    13791    1.526    1.676    1.397    0.279     0.148
   clk_ref    tt_025C_1v80       20    1.414    1.426    1.299    0.126     0.061
   clk_host   tt_025C_1v80      612    1.508    1.525    1.315    0.210     0.106
   scan_clk   tt_025C_1v80    14423    1.652    1.794    1.427    0.367     0.148
   crossing clk_ref to clk_smp at tt_025C_1v80: 17 pairs, worst skew 0.110 ns
   clk_smp    ff_n40C_1v95    13791    1.010    1.116    0.915    0.201     0.112
   clk_ref    ff_n40C_1v95       20    0.933    0.943    0.846    0.096     0.046
   clk_host   ff_n40C_1v95      612    1.023    1.035    0.864    0.171     0.078
   scan_clk   ff_n40C_1v95    14423    1.097    1.190    0.930    0.260     0.112
   crossing clk_ref to clk_smp at ff_n40C_1v95: 17 pairs, worst skew 0.079 ns
   clock report: within 3.5 ns insertion and 0.6 ns skew

- Insertion at ss: scan_clk 3.119 ns (0.381 ns to spare), clk_smp 2.895,
  clk_host 2.680, clk_ref 2.538; before the ECO 3.117 and 2.893 ns
  (``runs/clock-insertion.rst``). The ECO moved clk_smp's tree by 0.002 ns.
- Skew at ss: scan_clk 0.570 ns (0.030 ns to spare), clk_smp 0.376 ns.
- Crossing pairs clk_ref to clk_smp: 0.156 ns at ss.

Figures against run 9
---------------------

=================================  ===============  ===============
figure                             run 9            run 10
=================================  ===============  ===============
pins over 0.75 ns slew at ss       1 (0.766 ns)     0
scan_clk skew at ss                0.627 ns         0.570 ns
scan_clk insertion at ss           3.185 ns         3.119 ns
clk_smp insertion at ss            2.966 ns         2.895 ns
crossing pairs at ss               0.242 ns         0.156 ns
=================================  ===============  ===============

Risks left
----------

- Clock-pin slew at tt is 147.92 ps against 150 ps: 2.1 ps to spare.
- scan_clk skew at ss has 0.030 ns to spare.
- Layout pictures: ``runs/img/run10-routed.png`` (``7_eco``). The global
  route is run 9's (same ``5_1_grt``): ``runs/img/run9-congestion.png``.

Excerpts of report.json
-----------------------

``scripts/signoff_excerpts.py build/signoff/duffel_mpr/report.json cf7515e``; every status and figure is sign-off's.

Checks by class
~~~~~~~~~~~~~~~

- project: lock N/A, rebuilt N/A, levels N/A, goals PASS, faults N/A, record N/A.
- function: design PASS, bench PASS, coverage PASS, mutants PASS, gatesim PASS.
- logic: size PASS, equiv PASS, rtl PASS, structure PASS, crossings PASS, frozen N/A.
- layout: placement PASS, macros PASS, grid PASS, routing PASS, antenna PASS, power PASS, ir PASS.
- decks: drc PASS, lvs PASS.
- timing: corners PASS, parasitics PASS, slack PASS, clocks PASS, electrical PASS, sdc PASS, constrained PASS, exceptions PASS.

Failing items
~~~~~~~~~~~~~

- none

Worst setup and hold
~~~~~~~~~~~~~~~~~~~~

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
     - 0.067844
     - pass
   * - func
     - ff_n40C_1v95
     - setup
     - 4.3548
     - pass
   * - func
     - ss_100C_1v60
     - hold
     - 0.44681
     - pass
   * - func
     - ss_100C_1v60
     - setup
     - 0.49081
     - pass
   * - func
     - tt_025C_1v80
     - hold
     - 0.15674
     - pass
   * - func
     - tt_025C_1v80
     - setup
     - 3.3933
     - pass
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.064659
     - pass
   * - shift
     - ff_n40C_1v95
     - setup
     - 10.896
     - pass
   * - shift
     - ss_100C_1v60
     - hold
     - 0.43279
     - pass
   * - shift
     - ss_100C_1v60
     - setup
     - 8.4207
     - pass
   * - shift
     - tt_025C_1v80
     - hold
     - 0.15438
     - pass
   * - shift
     - tt_025C_1v80
     - setup
     - 10.178
     - pass
