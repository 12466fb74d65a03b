Sign-off run 9: the build of the fourth tree change, commit 47b2852
===================================================================

- Verdict: SIGNOFF FAIL (electrical), read from the run's log
  (``build/flow/logs/signoff_whole.log`` of ``make signoff
  SIGNOFF_FLAGS=--record``, signoff 1.6d) in a checkout of commit 47b2852 with
  an empty HOME. Synthesis, floorplan and placement came from the release
  build (byte-equal to the one-piece run's, ``runs/release-1.0.rst``); the tree
  stage and every stage after it ran from commit 47b2852. No other sign-off or
  make ran beside it.
- Written before the run ended: drc, levels, goals, faults and record had not
  reported (29 of 34 checks had, 53 minutes into the run). No report.json was
  read, so the excerpt tables of earlier records are not here.
- lock N/A (no locked limits beside that checkout), frozen N/A, rebuilt N/A.

Checks that reported
--------------------

- PASS: design, bench (18 of 18), coverage, size, structure, equiv (6 of 6),
  crossings, mutants, gatesim (24 of 24), antenna, placement, grid,
  parasitics, corners, slack (45 of 45), power, macros, exceptions,
  constrained, clocks (16 of 16), sdc, rtl (7 of 7), routing, ir, lvs.
- FAIL: electrical, 17 of 19 items:

  - ``slew/func/ss_100C_1v60``: 1 pins over; worst ``sram_in_buffer_18/A``
    0.7659 ns (at most 0.75).
  - ``slew/shift/ss_100C_1v60``: the same pin.

Cause of the failing item
-------------------------

- Net ``engine/epoch_memory/net13276``: a buf_6 (``place13276``, at 2,652 x
  1,491 um) drives one load, the buf_2 ``sram_in_buffer_18`` at 2,630 x
  1,948 um beside the EPOCH macro's north-face write port: about 480 um.
- The ECO (``flow/eco.tcl``) repairs on sign-off's parasitics of ``6_final``
  and then on its own global-route estimate, which read 0 pins over after the
  round; the routed net came out at 0.766 ns.
- Repair: a buffer halfway or a stronger driver on that net in the next ECO
  round on this database. Not done in this run.

ECO round (``build/flow/logs/7_eco_prepare.log``)
-------------------------------------------------

- First round on sign-off's SPEF of ``6_final``: 198 slew violations found,
  2,429 new, moved or rerouted cells; 193 pins over on the estimate after it,
  12 after the second round, 0 after the driver round.
- Clock drivers resized for the clock-pin bound (11 cells).
- One buffer placed between ``clkrst/smp_root/mux`` (mux2i_4) and its trunk
  inverter: the root's net was over the ECO's 0.525 ns bound, and the mux2i_4
  is the largest of its family.
- One npc.2 pair moved. ECO route: one attempt, 0 violations, antenna rounds
  clean.

Clock report on this run's SPEF
-------------------------------

``scripts/clock_report.tcl`` on ``7_eco`` with sign-off run 9's SPEF
(``build/signoff/duffel_mpr/parasitics``), own OpenROAD session::

   clock      corner          sinks  mean_ns   max_ns   min_ns  skew_ns   slew_ns
   clk_smp    ss_100C_1v60    13791    2.808    2.966    2.614    0.352     0.237
   clk_ref    ss_100C_1v60       20    2.531    2.548    2.325    0.223     0.096
   clk_host   ss_100C_1v60      612    2.652    2.679    2.335    0.343     0.167
   scan_clk   ss_100C_1v60    14423    3.021    3.185    2.558    0.627     0.237
   crossing clk_ref to clk_smp at ss_100C_1v60: 17 pairs, worst skew 0.242 ns
   clk_smp    tt_025C_1v80    13791    1.591    1.674    1.461    0.213     0.150
   clk_ref    tt_025C_1v80       20    1.420    1.432    1.305    0.127     0.061
   clk_host   tt_025C_1v80      612    1.508    1.524    1.315    0.209     0.104
   scan_clk   tt_025C_1v80    14423    1.710    1.797    1.432    0.365     0.150
   crossing clk_ref to clk_smp at tt_025C_1v80: 17 pairs, worst skew 0.171 ns
   clk_smp    ff_n40C_1v95    13791    1.055    1.112    0.959    0.153     0.112
   clk_ref    ff_n40C_1v95       20    0.937    0.947    0.850    0.097     0.046
   clk_host   ff_n40C_1v95      612    1.023    1.035    0.864    0.171     0.077
   scan_clk   ff_n40C_1v95    14423    1.136    1.195    0.934    0.261     0.112
   crossing clk_ref to clk_smp at ff_n40C_1v95: 17 pairs, worst skew 0.121 ns
   FAIL scan_clk skew 0.6268947583265572 ns at ss_100C_1v60
   clock report: 1 over the limits (3.5 ns insertion, 0.6 ns skew)

- Insertion within 3.5 ns in every domain at every corner: at ss scan_clk
  3.185 ns (0.315 ns to spare), clk_smp 2.966, clk_host 2.679, clk_ref 2.548.
- scan_clk skew at ss 0.627 ns, over 0.6 ns (0.567 ns on ``6_final``): the
  ECO's buffer after clk_smp's root delays clk_smp's tree alone (mean 2.708 to
  2.808 ns), while scan_clk's earliest sink stays at 2.558 ns; clk_ref's and
  clk_host's earliest sinks are their lockups (2.325 and 2.335 ns in their
  own domains).
- Pictures: ``runs/img/run9-routed.png`` (``7_eco``),
  ``runs/img/run9-congestion.png`` (global route; its agreement check fails
  on met4 by 0.05 points, README).
