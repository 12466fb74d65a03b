Sign-off run 14: layout of commit 9d74867 (trunk split sizes, lockup buffers, lockup slew bound)
===============================================================================================

- Verdict: SIGNOFF FAIL; failed clocks, electrical; 27 checks pass
  (``make signoff SIGNOFF_FLAGS=--record``, signoff 1.6d, empty HOME, checkout
  of commit 9d74867; report ``build/signoff/duffel_mpr/report.json``).
- Database: ``7_eco`` of that checkout. Synthesis, floorplan and placement
  came from run 13's build (their inputs do not differ between d119404 and
  9d74867; the content stamps kept them); the tree stage and every later
  stage ran again. ``make finish`` 23:21 to 00:47 UTC, ``make signoff`` 01:55
  to 03:18 UTC (ECO route attempt 1 clean).
- Global route: no overflow, 24.56 % of met1 to met4, 6,445,538 um. Detailed
  route and ECO route: 0 violations; ECO route 4,624,875 um.
- Starting utilization 48.00 % after global placement (own check util).
- Own checks of the same make: util, scan, xcheck, hold-reports, views and
  check-views, check-spares, clock-report, hold-share pass.
- No figures of this run are in ``runs/signoff.csv`` (a failed run).

What the layout changes, and what it gained
-------------------------------------------

- Root mux slew: the split trunk stage beside ``clkrst/smp_root/mux`` is a
  clkinv_8 (nearer top cell) and an inv_12 (farther). Sign-off's electrical
  list no longer holds the mux or the trunk (run 13: 1.011 ns at ss).
- Lockup buffers beside their lockups, sized on the falling edge within the
  clock-pin slew bound: the ECO took clkdlybuf4s15_1 to s50_1 for the eight
  lockup drivers; on the extraction they open 2.883 to 3.052 ns at ss against
  register means of 2.934 (clk_smp), 3.042 (clk_ref) and 2.990 ns (clk_host).
  Sign-off's clocks item no longer lists a lockup (run 13: 557.51 ps at tt).
- Own clock report passes (run 13 failed): see the table.

Passed, and what they close
---------------------------

- Own clock report on sign-off's extraction: every domain within 3.5 ns and
  0.6 ns at ss, tt and ff.
- slack PASS in both modes at every corner: setup worst +0.340 ns (func, ss);
  hold func and shift ss +0.363, tt +0.128, ff +0.058 ns.
- hold-share: 28 hold cells, 290.3 um2 of 1,052,754.7 um2, 0.03 %; tt hold
  +0.128 ns in both modes.
- views and check-views: func and shift Libertys at ss, tt and ff within
  7.7 ps of flat timing (func ss, gen_q[7] hold and scan_in[4] setup), 151
  ports compared in each.
- crossings PASS; scan report PASS (balance 4.95 %, 8 lockups, chains start
  and end on clk_smp); drc and lvs PASS.

Failures, causes, mends
-----------------------

- clocks, clock-pin slew at tt in both modes: 5 of 14,513 pins over, worst
  ``lanes[1].lane_unit/shadow[15][38]$_DFFE_PP_/CLK`` 159.98 ps against 150.
  Cause: the five registers hang on ``clk_smp_leaf_148``, a clkdlybuf4s15_1
  leaf; the ECO's clock-pin slew step has no next size for a delay buffer
  and left it (log: ``eco: clock driver clk_smp_leaf_148 is a
  sky130_fd_sc_hd__clkdlybuf4s15_1, left``). Mend written, not run on a
  layout: each clkdlybuf4s*_1 steps to its _2 (flow/eco.tcl, written after
  this run).
- electrical, slew at ss in both modes: 22 pins over on one net, ``net15560``
  (driver ``wire15563``, a buf_16 repair buffer; loads ``place13126/A``,
  ``sram_in_buffer_183/A`` and 20 antenna diodes from the main flow's antenna
  repair, present in ``6_final``), worst 0.7731 ns against 0.75. Cause not
  traced: the ECO's long-net split acts on nets over 0.6 ns on the extraction
  of ``6_final`` and did not split this one. No mend written.

Clock report at ss (own check, run 14's SPEF)
---------------------------------------------

=========  =====  ========  ========  ========  ========
clock      sinks  mean      latest    earliest  skew
=========  =====  ========  ========  ========  ========
clk_smp    13901  2.931     3.239     2.668     0.572
clk_ref    20     3.039     3.050     3.026     0.023
clk_host   612    2.978     3.088     2.815     0.273
scan_clk   14533  3.158     3.464     2.893     0.572
=========  =====  ========  ========  ========  ========

- Falling-edge sinks (lockups) at ss: clk_smp latest 2.982 ns, scan_clk
  3.282 ns; rising-edge registers set every latest figure.
- At tt: clk_smp and scan_clk skew 0.295 ns; at ff 0.184 ns.
- Crossing pairs clk_ref to clk_smp: 0.189 ns at ss (17 pairs).
- Cost of the trunk split sizes: the tree-stage estimate's clk_smp register
  mean rose from 2.983 ns (run 13's tree) to 3.147 ns at ss; scan_clk's latest
  register reads 3.464 ns at ss on the extraction, 36 ps inside 3.5.

Tree-stage estimate (``scripts/clock_report.tcl`` on ``4_cts``, placement
estimate, 4 threads): scan_clk 3.703 ns latest and 0.718 ns of skew at ss,
over both limits; the extraction reads 0.24 ns less latest. The estimate is
pessimistic on this tree as on run 13's (3.515 against 3.314 ns).

Cells: 107,677 in the synthesised netlist (sign-off's ``synth_cells``);
105,055 without buffers and ties (``logic_cells``).

Excerpts
--------

Produced by ``scripts/signoff_excerpts.py REPORT_JSON 9d74867``; every status
and figure is sign-off's.

- Verdict: SIGNOFF FAIL.
- Report: build/signoff/duffel_mpr/report.json (signoff 1.6d).

Checks by class
---------------

- project: lock PASS, rebuilt N/A, levels N/A, goals PASS, faults N/A, record N/A.
- function: design PASS, bench PASS, coverage PASS, mutants PASS, gatesim PASS.
- logic: size PASS, equiv PASS, rtl PASS, structure PASS, crossings PASS, frozen N/A.
- layout: placement PASS, macros PASS, grid PASS, routing PASS, antenna PASS, power PASS, ir PASS.
- decks: drc PASS, lvs PASS.
- timing: corners PASS, parasitics PASS, slack PASS, clocks FAIL, electrical FAIL, sdc PASS, constrained PASS, exceptions PASS.

Failing items
-------------

- timing/clocks/slew/func/tt_025C_1v80 (fail): 159.98 ps (at most 150), lanes[1].lane_unit/shadow[15][38]$_DFFE_PP_/CLK; 5 of 14513 pins over
- timing/clocks/slew/shift/tt_025C_1v80 (fail): 159.98 ps (at most 150), lanes[1].lane_unit/shadow[15][38]$_DFFE_PP_/CLK; 5 of 14513 pins over
- timing/electrical/slew/func/ss_100C_1v60 (fail): 22 pins over; worst ANTENNA_5666/DIODE 0.7731 ns (at most 0.75), ANTENNA_5658/DIODE 0.7731 ns (at most 0.75)
- timing/electrical/slew/shift/ss_100C_1v60 (fail): 22 pins over; worst ANTENNA_5666/DIODE 0.7731 ns (at most 0.75), ANTENNA_5658/DIODE 0.7731 ns (at most 0.75)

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
     - 0.05827
     - pass
   * - func
     - ff_n40C_1v95
     - setup
     - 3.2064
     - pass
   * - func
     - ss_100C_1v60
     - hold
     - 0.36302
     - pass
   * - func
     - ss_100C_1v60
     - setup
     - 0.33988
     - pass
   * - func
     - tt_025C_1v80
     - hold
     - 0.12775
     - pass
   * - func
     - tt_025C_1v80
     - setup
     - 2.7984
     - pass
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.05827
     - pass
   * - shift
     - ff_n40C_1v95
     - setup
     - 11.157
     - pass
   * - shift
     - ss_100C_1v60
     - hold
     - 0.36302
     - pass
   * - shift
     - ss_100C_1v60
     - setup
     - 9.1335
     - pass
   * - shift
     - tt_025C_1v80
     - hold
     - 0.12775
     - pass
   * - shift
     - tt_025C_1v80
     - setup
     - 10.56
     - pass
