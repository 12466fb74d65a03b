Sign-off run 13: layout of commit d119404 (RTL mends, chain ends, trunk and lockup changes)
==========================================================================================

- Verdict: SIGNOFF FAIL; failed clocks, electrical; 27 checks pass
  (``make signoff SIGNOFF_FLAGS=--record``, signoff 1.6d, empty HOME, checkout
  of commit d119404; report ``build/signoff/duffel_mpr/report.json``).
- Database: ``7_eco`` of that checkout. Synthesis and floorplan came from run
  12's build (their inputs did not change); placement to ECO ran from the
  placement stage on: placement at commit ee3b76c (a placement at afb48fb
  stopped with no chain cut), a tree stage at ee3b76c stopped at its lockup
  sizing, and the tree stage again at d119404 (no file that the placement
  reads differs between ee3b76c and d119404). ``make finish`` 16:43
  to 19:32 UTC, ``make signoff`` 19:33 to 21:11 UTC (ECO 45 minutes, drc
  2,599 s the longest sign-off check).
- Global route: no overflow, 24.58 % of met1 to met4. Detailed route and ECO
  route: 0 violations (ECO route attempt 1 stopped on DRT-1231 at
  ``input_stage/previous[138]``; attempt 2 clean). Wire 4,625,327 um.
- Starting utilization 48.00 % after global placement (own check util).
- Own checks of the same make: util, scan, xcheck, hold-reports, views and
  check-views, check-spares, hold-share pass; clock-report fails.
- No figures of this run are in ``runs/signoff.csv`` (a failed run).

Passed, and what they close
---------------------------

- crossings PASS: chains start and end on clk_smp (scan report: chain 2 is
  clk_smp gated 1,212 | clk_ref 19 | clk_host 611 | clk_smp 1; balance
  4.95 %, limit 5 %; 8 lockups).
- slack PASS in both modes at every corner: setup worst +0.414 ns (func, ss);
  hold func ss +0.479, tt +0.161, ff +0.071 ns; shift ss +0.469, tt +0.161,
  ff +0.071 ns. The clk_ref to clk_host scan link (scan_lockup_2_1 into the
  clk_host island) is bounded by the func SDC of commit afb48fb.
- hold-share: 28 hold cells, 290.3 um2 of 1,053,412.8 um2, 0.03 %; tt hold
  +0.161 ns in both modes.
- views and check-views: LEF pass; func and shift Libertys at ss, tt and ff
  within 8.0 ps of flat timing (worst +8.0 ps, func hold at ss, ep_num[9];
  shift worst +7.1 ps at ss), 151 ports compared in each.
- scan: report PASS on ``7_eco`` with the chain-end rule; flush passes all 8
  chains; both fail on their broken copies.

Failures, causes, mends not yet run
-----------------------------------

- electrical, slew at ss in both modes, 5 pins: ``clkrst/smp_root/mux/Y``,
  ``clk_smp_trunk0_0/A`` and ``clk_smp_trunk0_1/A`` at 1.011 ns against
  0.75. Cause: commit 033abe2 gives each top cell a trunk inverter of its own,
  and with a one-stage trunk both stand beside the root mux2i_4, which then
  drives two clkinv_16 inputs. Mend, not run: the split belongs after a
  shared first trunk inverter, or the split inverters take a smaller input.
- electrical, ``clk_host_lockup_0/X`` and ``scan_lockup_2_2/GATE_N`` at
  0.915 ns at ss; clocks, the clock-pin slew at tt, ``scan_lockup_2_2/GATE_N``
  557.51 ps against 150 (2 of 14,513 pins). Cause: commit d119404 puts each
  lockup's leaf buffer beside the cell it taps, 481 um from this lockup, and
  the ECO's lockup sizing took a clkbuf_2 for it (delay towards the clk_host
  mean) without a slew bound. Mend, not run: the buffer back beside its
  lockup (commit ee3b76c's placement) and the ECO's lockup sizing limited to
  sizes within the clock-pin slew bound.
- Own clock-report: clk_smp insertion 3.545 ns and skew 0.929 ns at ss,
  scan_clk 3.759 ns and 0.909 ns at ss, clk_smp skew 0.616 ns at tt. The
  latest sinks are the six clk_smp lockups, 3.026 to 3.540 ns against the
  registers' mean of 2.809 ns at ss after the ECO's sizing (clkbuf_16 at
  each). Without them clk_smp's latest register is 3.080 ns and scan_clk's
  3.314 ns. Cause and probe: ``runs/lockup-taps.rst``.

Clock report at ss (own check, run 13's SPEF)
---------------------------------------------

=========  =====  ========  ========  ========  ========
clock      sinks  mean      latest    earliest  skew
=========  =====  ========  ========  ========  ========
clk_smp    13901  2.812     3.545     2.616     0.929
clk_ref    20     2.952     3.011     2.937     0.074
clk_host   612    2.832     2.941     2.709     0.233
scan_clk   14533  3.046     3.759     2.850     0.909
=========  =====  ========  ========  ========  ========

Crossing pairs clk_ref to clk_smp: 0.256 ns at ss (17 pairs).

Excerpts
--------

Produced by ``scripts/signoff_excerpts.py REPORT_JSON d119404``; every status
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

- timing/clocks/slew/func/tt_025C_1v80 (fail): 557.51 ps (at most 150), scan_lockup_2_2/GATE_N; 2 of 14513 pins over
- timing/clocks/slew/shift/tt_025C_1v80 (fail): 557.51 ps (at most 150), scan_lockup_2_2/GATE_N; 2 of 14513 pins over
- timing/electrical/slew/func/ss_100C_1v60 (fail): 5 pins over; worst clk_smp_trunk0_1/A 1.011 ns (at most 0.75), clk_smp_trunk0_0/A 1.011 ns (at most 0.75)
- timing/electrical/slew/shift/ss_100C_1v60 (fail): 5 pins over; worst clk_smp_trunk0_1/A 1.011 ns (at most 0.75), clk_smp_trunk0_0/A 1.011 ns (at most 0.75)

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
     - 0.071315
     - pass
   * - func
     - ff_n40C_1v95
     - setup
     - 2.9327
     - pass
   * - func
     - ss_100C_1v60
     - hold
     - 0.47857
     - pass
   * - func
     - ss_100C_1v60
     - setup
     - 0.41436
     - pass
   * - func
     - tt_025C_1v80
     - hold
     - 0.16087
     - pass
   * - func
     - tt_025C_1v80
     - setup
     - 2.4006
     - pass
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.071315
     - pass
   * - shift
     - ff_n40C_1v95
     - setup
     - 11.127
     - pass
   * - shift
     - ss_100C_1v60
     - hold
     - 0.46894
     - pass
   * - shift
     - ss_100C_1v60
     - setup
     - 9.0187
     - pass
   * - shift
     - tt_025C_1v80
     - hold
     - 0.16087
     - pass
   * - shift
     - tt_025C_1v80
     - setup
     - 10.503
     - pass

