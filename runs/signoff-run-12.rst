Sign-off run 12: layout of commit f6c121c (RTL mends after release 1.2)
=======================================================================

- Verdict: SIGNOFF FAIL; failed crossings, slack, electrical; 26 checks
  pass (``make signoff SIGNOFF_FLAGS=--record``, signoff 1.6d, empty HOME,
  checkout of commit f6c121c; report ``build/signoff/duffel_mpr/report.json``,
  written 2026-12-28 11:11 UTC).
- Database: ``7_eco`` of that checkout; synthesis to ECO ran in one make
  from an empty ``build/``. Global route: no overflow, 4,623,251 um of wire;
  detailed route 0 violations; starting utilization 47.997 %.
- Own checks of the same make: util, scan, xcheck, check-spares, hold-share
  pass; views, hold-reports and clock-report fail (below).
- No figures of this run are in ``runs/signoff.csv`` (a failed run).

Failures, causes and mends
--------------------------

- crossings, ``qualified/*_fifo*memory*``: "scan_out[2] takes
  host.u_inbound_fifo.memory with no select, enable or clock gate that
  follows from a listed synchroniser out of clk_host". Cause: the stitcher's
  chain cut saved a lockup by ending chain 2 on the clk_host FIFO word
  ``host/u_inbound_fifo/memory[15][4]`` and starting chain 3 on another one;
  func times scan_out and scan_in against clk_smp. Mend (commit 033abe2):
  every chain starts and ends on clk_smp's tree; the scan report checks it
  (commit b1be763) and fails on this database with two violations
  (chain 2 ends, chain 3 starts on clk_host).
- slack, setup in func at every corner: -2.4905 ns at ss,
  ``scan_lockup_2_1/Q`` (on clk_ref) to
  ``clkrst/host_reset/first_stage/SCD`` (clk_host). Cause: the func SDC
  bounded scan links from clk_host into clk_ref only, and this placement
  ordered a chain from clk_ref into clk_host; the two clocks share no period
  and the link was timed as a synchronous transfer. Mend (commit afb48fb):
  the bound (12.2 ns data delay, no hold check) holds in both directions
  where the timer finds such a path.
- electrical, slew at ss in both modes: ``clk_smp_level5_1/A`` 0.7537 ns
  against 0.75. Cause: one clkinv_16 beside the root mux drove both top
  cells, 1,418 um apart, through 570 fF of routed net (five antenna diodes
  on it). A probe on the tree-stage database moved that inverter up the
  trunk: the mux's slew rose from 0.58 ns to 1.14 ns at a quarter of the way
  and the top cells' slew rose too. Mend (commit 033abe2): the trunk's last
  stage gives each top cell an inverter of its own.
- Own check views: ``views.tcl`` stopped on "no min path from clk_host
  (rising_edge) to scan_out[2] (rise)", the chain end above.
- Own check hold-reports: needs the views' SPEF, which that stop deleted.
- Own check clock-report: scan_clk skew 0.609 ns at ss over 0.6 (latest
  ``scan_lockup_2_0/GATE_N`` 3.467 ns, earliest
  ``host/u_outbound_fifo/read_gray[0]/CLK`` 2.858 ns; without the lockups
  0.529 ns). Cause: the five lockups behind clock gates had gate copies of
  their own, sdlclkp_1 at every size tried, which opened them 0.15 to
  0.33 ns after the clk_smp registers' mean of 2.940 ns at ss (the ECO's
  sizing log), against 0.034 ns for the ungated lockup's leaf buffer. Mend
  (commit c419f69): a lockup behind a gate hangs on the gate's clock input
  with a leaf buffer on a lockup tap.

Clock report at ss (own check, run 12's SPEF)
---------------------------------------------

=========  =====  ========  ========  ========  ========
clock      sinks  mean      latest    earliest  skew
=========  =====  ========  ========  ========  ========
clk_smp    13901  2.922     3.245     2.694     0.551
clk_ref    20     2.853     2.867     2.840     0.027
clk_host   612    2.765     2.874     2.638     0.235
scan_clk   14533  3.139     3.467     2.858     0.609
=========  =====  ========  ========  ========  ========

Excerpts
--------

Produced by ``scripts/signoff_excerpts.py REPORT_JSON f6c121c``; every status
and figure is sign-off's.

- Verdict: SIGNOFF FAIL.
- Report: build/signoff/duffel_mpr/report.json (signoff 1.6d).

Checks by class
---------------

- project: lock PASS, rebuilt N/A, levels N/A, goals PASS, faults N/A, record N/A.
- function: design PASS, bench PASS, coverage PASS, mutants PASS, gatesim PASS.
- logic: size PASS, equiv PASS, rtl PASS, structure PASS, crossings FAIL, frozen N/A.
- layout: placement PASS, macros PASS, grid PASS, routing PASS, antenna PASS, power PASS, ir PASS.
- decks: drc PASS, lvs PASS.
- timing: corners PASS, parasitics PASS, slack FAIL, clocks PASS, electrical FAIL, sdc PASS, constrained PASS, exceptions PASS.

Failing items
-------------

- logic/crossings/qualified/*_fifo*memory* (fail): scan_out[2] takes host.u_inbound_fifo.memory with no select, enable or clock gate that follows from a listed synchroniser out of clk_host (data that is only flagged valid is of the scheme other)
- timing/slack/setup/func/ss_100C_1v60 (fail): -2.4905 ns (at least 0), scan_lockup_2_1/Q to clkrst/host_reset/first_stage$_DFF_PN0_/SCD; 1 of 36642 endpoints miss, by 2.49 ns in all
- timing/slack/setup/func/tt_025C_1v80 (fail): -1.5074 ns (at least 0), scan_lockup_2_1/Q to clkrst/host_reset/first_stage$_DFF_PN0_/SCD; 1 of 36642 endpoints miss, by 1.507 ns in all
- timing/slack/setup/func/ff_n40C_1v95 (fail): -1.0961 ns (at least 0), scan_lockup_2_1/Q to clkrst/host_reset/first_stage$_DFF_PN0_/SCD; 1 of 36642 endpoints miss, by 1.096 ns in all
- timing/electrical/slew/func/ss_100C_1v60 (fail): 1 pins over; worst clk_smp_level5_1/A 0.7537 ns (at most 0.75)
- timing/electrical/slew/shift/ss_100C_1v60 (fail): 1 pins over; worst clk_smp_level5_1/A 0.7537 ns (at most 0.75)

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
     - 0.062015
     - pass
   * - func
     - ff_n40C_1v95
     - setup
     - -1.0961
     - fail
   * - func
     - ss_100C_1v60
     - hold
     - 0.41745
     - pass
   * - func
     - ss_100C_1v60
     - setup
     - -2.4905
     - fail
   * - func
     - tt_025C_1v80
     - hold
     - 0.15273
     - pass
   * - func
     - tt_025C_1v80
     - setup
     - -1.5074
     - fail
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.060867
     - pass
   * - shift
     - ff_n40C_1v95
     - setup
     - 11.152
     - pass
   * - shift
     - ss_100C_1v60
     - hold
     - 0.35528
     - pass
   * - shift
     - ss_100C_1v60
     - setup
     - 9.1109
     - pass
   * - shift
     - tt_025C_1v80
     - hold
     - 0.11567
     - pass
   * - shift
     - tt_025C_1v80
     - setup
     - 10.553
     - pass
