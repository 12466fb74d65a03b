Release 1.2 build: trials from placement
========================================

One build from placement with the release 1.2 changes: spare cells, the clk_ref
phase window, the correlated signal wire capacitance, the congestion report of
the written guides. Checkout ``/var/cache/duffel-r12`` (clean clone, fast-forward
to each commit below), build folder ``/var/cache/duffel-r12-build``, empty HOME,
``make eco`` at THREADS = 8. Synthesis and floorplan ran once; placement ran
once (commit dbf56ec); the tree stage ran six times (the sixth in a folder of
its own); detailed route, extraction and the ECO ran on the fifth.

Placement (commit dbf56ec)
--------------------------

* spares: 108 groups of 11 cells, 8,243 um2, grid 18 x 6 at 176.7 x 172.0 um
  pitch over the band x 10.12 to 3,190.10 um, y 462.40 to 1,494.60 um; flop
  clock pins on ``smp_clk``.
* Starting utilization (``scripts/utilization.tcl`` on ``3_1_place_gp``):
  47.99 %; cells 964,649 um2 (release 1.1: 955,065 um2 and 47.84 %). The
  spares add 8,243 um2; the timing-driven placement kept 1,341 um2 more of its
  repair buffers than in release 1.1, on the correlated wire capacitance.
  After repair: 48.26 % (release 1.1: 48.07 %).
* Timing after placement (placement estimate; release 1.1 in brackets):
  clk_smp setup +6.114 ns (+6.100), hold at ff +0.341 (+0.339); clk_ref setup
  +92.397, hold +0.646; clk_host +11.753 / +0.353; scan_clk +23.17 / +0.341.
* Scan: 8 chains of 1,772 to 1,827 flops, 3.10 %, 7 lockups; spare flops off
  the chains. The chains now cross into clk_ref from clk_smp
  (scan_lockup_0_2) and out of it into clk_smp (scan_lockup_0_3); no chain
  passes from clk_host into clk_ref.
* Early sign-off (``signoff run --early`` on ``3_place``): FAIL on
  ``exceptions`` first: the func-mode clk_host-to-clk_ref scan bound matched no
  path. Commit 3567eec sets that bound only where the timer finds such a path;
  the early run then passed (5 checks).
* ``signoff run --only equiv,structure,crossings -D final=3_place``: 3 passed
  with the spares in the netlist.
* Own checks on ``3_place``: floorplan check PASS, scan report PASS (0
  violations), spare check PASS (108 of 108 groups, worst band-cell distance
  132.8 um, buf_4).

Tree stage
----------

Figures at ss on the tree-stage estimate. Release 1.1's tree (run-10 build):
clk_smp 672 leaves, 95 level-2 cells, 16 level-3, 4 level-4, 2 top, trunk 1,369
um; level output spreads 0.044 (level 4), 0.065 (3), 0.085 (2), 0.256 ns
(leaves); clock report clk_smp 2.659 ns mean, 2.890 ns latest, 0.374 ns skew;
scan_clk 3.112 ns latest, 0.506 ns skew.

1. Commit dbf56ec, spare flops as sinks of their own: 796 leaves, 103
   level-2 cells, a sixth branch level, trunk 1,806 um. Leaves spread 0.711
   ns. Clock report: clk_smp 3.925 ns latest, 0.943 ns skew; scan_clk 4.148 ns
   and 0.941 ns. Stopped in global route.
2. Commit 3dbc559, spare flops onto their nearest ungated leaf: 674 leaves, 98
   level-2 cells, 17 level-3, five level-4 under three level-5 cells, a sixth
   level, trunk 1,819 um; spares up to 420 um from their leaf; level-4
   spread 0.258 ns, leaves 0.613 ns. Stopped in the tree stage.
3. Commit 0fa6d2b (level 4 takes five; spares onto the nearest leaf or gate
   copy): five levels, 17 level-3 cells under four level-4 cells (five, four,
   four, four); spreads 0.145 (level 4), 0.215 (3), 0.320 (2), 0.531 ns
   (leaves); spares up to 407 um from their driver. Stopped in the tree
   stage.
4. Commit 9836125, level 3 a multiple of four (20 level-3 cells): spreads 0.066, 0.085, 0.139
   and 0.402 ns (leaves); trunk 1,398 um; clk_ref 0.210 ns after its capture
   registers at ss and 0.028 ns at ff; 26 hold buffers; worst slack +0.58 ns
   setup, +0.07 ns hold. Clock report: clk_smp 3.061 ns mean, 3.297 ns
   latest, 0.431 ns skew, slew 0.420 ns at ss; scan_clk 3.520 ns latest and
   0.601 ns skew (both over); clk_ref to clk_smp pairs 0.306 ns. The 0.420 ns
   slew is a spare flop 408 um from its gate copy (28 spares over 80 um from
   their driver). Stopped in global route.
5. Commit e67ed40, spare flops farther than 60 um from every planned leaf and gate copy get
   a leaf (35 of them); the other 73 hang on the nearest leaf or gate copy, at
   most 62.7 um away. 774 leaves, 105 level-2 cells, 20 level-3, 4 level-4,
   2 top, trunk 1,394 um. Spreads 0.029 (level 4), 0.038 (3), 0.063 (2),
   0.272 ns (leaves), targets 1.808 (level 4) and 2.896 ns (leaves). clk_ref
   0.173 ns after its capture registers at ss and 0.032 ns at ff; clk_host
   0.022 ns before clk_smp at ss. 25 hold buffers; worst slack +0.59 ns setup,
   +0.10 ns hold. Clock report (``scripts/clock_report.tcl``, placement
   estimate): clk_smp 3.046 ns mean, 3.379 ns latest, 0.518 ns skew, slew 0.254
   ns at ss; scan_clk 3.601 ns latest and 0.683 ns skew (both over); clk_ref to
   clk_smp pairs 0.223 (ss), 0.097 (tt), 0.058 ns (ff). Latest clk_smp path at
   ss on the tree's own estimate: level-4 cell 0.469 ns into 0.488 pF (six
   loads) against release 1.1's 0.403 ns into 0.441 pF (five), and a clkinv_16
   top cell at 0.462 ns against release 1.1's inv_16 at 0.395 ns.
   Global route: no overflow; the router's totals of the written guides met1
   35.06 %, met2 30.82 %, met3 17.46 %, met4 7.78 %, 23.73 % in all (release
   1.1: 23.37 % after its first route). Repair: 816 slew pins on the
   global-route estimate before repair (correlated capacitance), 0 after;
   worst slack +0.10 ns setup, +0.10 ns hold (release 1.1's stage: +0.17 and
   +0.08). The congestion check against those totals: within 0.02 point on
   every layer (``runs/img/release-1.2-trial5-congestion.png``). Detailed
   route was started and stopped for trial 6; this tree's insertion on the
   estimate is over 3.5 ns for scan_clk.
6. Commit 1dbfb4d: level 4 keeps four level-3 cells each and level 3 is
   rounded down to a multiple of four. Run from trial 5's placement in a
   build folder of its own (``/var/cache/duffel-r12f-build``). 16 level-3
   cells, trunk 1,410 um; spreads 0.046 (level 4), 0.110 (3), 0.193 (2),
   0.362 ns (leaves); targets 1.743 (level 4) and 2.847 ns (leaves). The latest
   leaf output (target plus half the spread) is about 3.03 ns in both trials,
   and trial 6 spreads more at every level, so it was stopped in the tree stage
   and commit 917b364 takes trial 5's tree back (``flow/cts.tcl`` equal to
   commit e67ed40's).

A ``make congestion-map THREADS=4`` in trial 5's checkout changed the
floorplan and placement stamps' thread setting and ran the floorplan stage
again there; its placement stage was stopped before it wrote anything, so
trial 5's ``3_place``, ``4_cts`` and ``5_1_grt`` are as the trials made them.
The congestion map was then made by the scripts directly. The floorplan at 4
and at 8 threads is byte-equal to trial 1's (``cmp``); the two stamps were
put back to trial 1's (equal content at 8 threads, checked by ``cmp``, and
trial 1's dates), so that ``make eco`` at commit 917b364 went on from trial
5's global route to detailed route without running the earlier stages again.

Detailed route and extraction of trial 5
----------------------------------------

* ``make eco`` at commit 2573d7c in ``/var/cache/duffel-r12`` ran detailed
  route again from trial 5's global route (the first attempt had stopped with
  the machine): 37 minutes at 14 threads, 0 violations after the first route,
  43 antenna nets, 1 after the first repair round, 0 after the second; 4,470,322
  um of wire (met1 1,720,752, met2 1,562,659, met3 930,972, met4 255,938;
  release 1.1: 4,417,981 um).
* ``6_final`` extracted by sign-off (``signoff run --only parasitics``).
  Clock report (``scripts/clock_report.tcl`` with that SPEF, run by hand with
  4 threads), ss: clk_smp 2.917 ns mean, 3.248 latest, 0.519 skew, 0.280 ns
  slew; clk_ref 3.002 / 3.037 / 0.321; clk_host 2.874 / 2.934 / 0.369; scan_clk
  3.139 / 3.470 / 0.672 (skew over 0.6); clk_ref to clk_smp pairs 0.154 ns
  (ss), 0.096 (tt), 0.071 (ff). tt and ff within the limits.
* The scan_clk extremes are lockup latches, each on its falling edge: earliest
  scan_lockup_0_1 (clk_host) at 2.798 ns and scan_lockup_0_3 (clk_ref) at
  2.949; latest scan_lockup_7_0 and scan_lockup_0_2 (lane 2 and lane 3 gate
  copies, sdlclkp_1) at 3.470 and 3.463. The registers alone span 2.952 to
  3.302 ns. On the extraction, clk_host's lockup opened 0.31 ns before the
  clk_host registers' mean (2.565 against 2.875 ns, func) and clk_ref's 0.30
  ns before clk_ref's (2.716 against 3.017); the tree had sized both within
  0.03 ns of their means on its estimate, ahead of the domain-balance delay
  cells. The lane 2 and lane 3 gate copies are at the smallest size already.
* Fix (commit e8e1bcd): the ECO sizes each lockup driver again on sign-off's
  extraction, by the tree's own rule. A probe of that step on this
  ``6_final`` gave clk_host_lockup_0 clkdlybuf4s25_1 to clkdlybuf4s50_1
  (2.565 to 2.835 ns), clk_ref_lockup_0 the same swap (2.716 to 2.999 ns),
  the lane 0 and lane 1 gate copies sdlclkp_4 to sdlclkp_1 and sdlclkp_2
  (2.956 to 2.891, 2.942 to 2.932 ns); the others unchanged.
* The checkout was at commit e8e1bcd for the first ECO run and at 71ba793
  for the second. A pull of commit
  2edd170 (two comments in ``flow/spares.tcl`` and the SDC) had made the
  floorplan and placement stamps stale; the floorplan stage ran again
  (byte-equal to the one-piece build's) and placement was stopped before it wrote
  anything. The placement, tree and global-route stamps were set to the
  one-piece build's (same content of every input; ``3_place`` and ``4_cts``
  byte-equal to the one-piece build's by ``cmp``), so that ``make eco`` went on at the ECO
  stage.

ECO of trial 5 (commits e8e1bcd and 71ba793)
--------------------------------------------

* The first ``make eco`` with the lockup step (commit e8e1bcd) timed every
  register clock pin with a full timing update each and spent over 30 minutes
  in the register means; it was stopped. Commit 71ba793 updates the timing
  once before the means and once after each swap; the step then took about
  a minute.
* ECO prepare (``7_eco_prepare.log``): 14 long nets split, 0 drivers made
  stronger; 14 clock cells sized up for the clock-pin slew bound; lockup
  drivers: clk_host_lockup_0 and clk_ref_lockup_0 clkdlybuf4s25_1 to
  clkdlybuf4s50_1, the lane 0 and lane 1 gate copies sdlclkp_4 to sdlclkp_1
  and sdlclkp_2, the others kept; 10 drivers made stronger in the third
  round; 0 npc.2 pairs. ECO route: one attempt, 0 violations, 0 antenna nets.
* ``signoff run --only parasitics,slack,clocks -D final=7_eco -j 6`` (own
  ``--out``): PASS on all three; setup +0.490 ns (func, ss), hold +0.083 ns
  (func, ff), +0.097 ns (shift, ff).
* Clock report on that SPEF: within 3.5 ns and 0.6 ns; at ss scan_clk 3.467
  ns latest and 0.515 ns skew (0.672 ns before the ECO), clk_smp 3.246 and
  0.516 ns.
* ``scripts/window_slacks.tcl`` on that SPEF: the figures that ``make
  window-slacks`` later gave on sign-off run 11's (integration notes).

The one-piece build
-------------------

``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/`` in
``/var/cache/duffel-r12-rel`` ran beside this build from 13:02
(``runs/release-1.2.rst``). Its ``2_floorplan``, ``3_place``, ``4_cts``,
``5_1_grt``, ``5_2_route``, ``6_final`` and ``7_eco`` (odb and netlist) are
byte-equal to this build's (``cmp``).

Read with the same settings (``flow/settings.tcl`` of this build), release
1.1's tree gives clk_smp 2.844 ns mean and 3.017 ns latest at ss, and trial 4
3.060 and 3.291 ns: trial 4's tree is 0.22 to 0.27 ns later than release 1.1's.
Its level targets are later at every level (level 4 1.794 against 1.662 ns,
leaves 2.857 against 2.748 ns). The cause is not found.
