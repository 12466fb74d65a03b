Release 1.2
===========

Released commit
---------------

- Commit 71ba793. Its flow, constraint and sign-off files are those from
  which the one-piece build below ran every stage; the commits after it
  change records, README, integration notes, pictures, ``runs/signoff.csv``
  and the window-slacks report (``scripts/window_slacks.tcl``, run after
  sign-off, no stage reads it).
- Database: ``build/flow/7_eco.{odb,gds,def,v}`` of that build
  (``/var/cache/duffel-r12-rel``).

One-piece build
---------------

- ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone, empty ``build/``
  (a link to an empty folder under ``/var/cache``), empty HOME, default
  settings, started at 13:02 at commit 2edd170.
- At 15:00, before the make reached its ECO stage, the checkout was
  fast-forwarded to commit 71ba793: the ECO's lockup step (commits e8e1bcd
  and 71ba793), found on the trial build's extraction below. ``git diff
  2edd170 71ba793`` touches ``flow/eco.tcl``, a report target in
  ``flow/backend.mk`` and ``scripts/window_slacks.tcl``; no file that a stage
  before the ECO reads. The make's stamps took the ECO stage's inputs from
  the checkout when it reached them. So every stage ran once, in one make,
  from the files of commit 71ba793, but the checkout was not a clean
  checkout of 71ba793 from the start.
- Against the trial build (``/var/cache/duffel-r12``, same stages run
  piecewise): ``2_floorplan``, ``3_place``, ``4_cts``, ``5_1_grt``,
  ``5_2_route``, ``6_final`` and ``7_eco`` (odb and netlist) byte-equal
  (``cmp``).
- Stage times (wall clock; the trial build's detailed route and ECO ran
  beside it until 15:34):

  ============================  ========  =========================================
  stage                         minutes   result
  ============================  ========  =========================================
  views, synthesis              2         108,280 cells
  floorplan, placement          33        starting utilization 47.99 %
  clock trees                   44        trial 5's tree, 25 hold buffers
  global route                  15        no overflow, 23.73 % of met1 to met4
  detailed route, finish        35        0 violations, 0 antenna nets
  parasitics (sign-off)         7         SPEF of ``6_final``, 3 corners
  ECO prepare                   6         14 long nets split, 14 clock cells
                                          sized up, 7 lockup drivers sized
  ECO route, finish             29        one attempt, 0 violations
  sign-off, own checks beside   35        SIGNOFF PASS, every own check passes
  own checks after              4         clock report, hold share pass
  ============================  ========  =========================================

  3 h 29 min 56 s in all.

Verdicts
--------

- Sign-off run 11 (that make's whole run, signoff 1.6d): SIGNOFF PASS, 28
  checks pass, not applicable lock, frozen, rebuilt, levels, faults, record;
  empty pending list (``runs/signoff-run-11.rst``).
- Own checks of the same make: util, scan, xcheck, hold-reports, views and
  check-views, check-spares (with its broken copy), clock-report,
  hold-share: each passes; the make ends with "make signoff: every check
  passed".
- Release run: ``signoff run signoff/duffel_mpr.toml --release -j 11 --out
  /var/cache/signoff_release_1.2`` in a clean clone of commit 78f7739 (which
  holds run 11's ``runs/signoff.csv``) beside the locked limits, ``build/`` a
  link to the one-piece build, empty HOME: SIGNOFF PASS, 30 checks pass
  (lock: 0 of 1 locked files changed; record: 19 of 19 items, each figure as
  recorded), not applicable frozen, rebuilt, levels, faults
  (``runs/signoff-release-1.2.rst``).

Figures against release 1.1
---------------------------

Release 1.2 from sign-off run 11 and the own checks of its make; release 1.1
from sign-off run 10 and its own checks (``runs/release-1.1.rst``).

=====================================  ================  ================
figure                                 release 1.1       release 1.2
=====================================  ================  ================
setup at ss (func)                     +0.491 ns         +0.490 ns
hold at ff, func / shift               +0.068 / +0.065   +0.083 / +0.097
hold at tt, func / shift               +0.157 / +0.154   +0.209 / +0.188
clock-pin slew at tt                   147.92 ps         144.16 ps
latest clock sink at ss (scan_clk)     3.119 ns          3.467 ns
scan_clk skew at ss                    0.570 ns          0.515 ns
clk_smp skew at ss                     0.376 ns          0.516 ns
clk_ref to clk_smp pairs at ss         0.156 ns          0.181 ns
hold cells, share of cell area         0.03 %            0.03 % (26)
starting utilization                   47.84 %           47.99 %
routed wire                            4,424,250 um      4,469,512 um
power at tt, workload                  196.7 mW          201.0 mW
clk_ref phase window, early end        0.068 ns          0.25 ns + 0.083 ns
spare-cell groups                      none              108 (1,188 cells)
=====================================  ================  ================

Where a figure is worse, the cause:

- Latest clock sink at ss, 3.467 ns (3.5 ns limit, 0.033 ns left): the
  lockups scan_lockup_0_2 and scan_lockup_7_0 on the lane 3 and lane 2 gate
  copies, on their falling edge, 0.166 ns after the latest register (3.301
  ns). Those gate copies are sdlclkp_1, the smallest size; the tree hangs
  them two inverting stages above their nearest level-2 cell. The registers
  alone reach 3.301 ns against release 1.1's 3.092: the fifth tree trial's
  leaves come 0.15 ns later on the tree-stage estimate (target 2.896 against
  2.748 ns), with the 108 spare flops as sinks and a level-4 cell driving six
  loads (``runs/release-1.2-build.rst``).
- clk_smp skew at ss 0.516 ns: the same two lockups at its top, lanes[0]
  registers at 2.729 ns at its bottom.
- Crossing pairs 0.181 ns: the tree brings clk_ref 0.05 ns after its capture
  registers at both flow corners for the window (specification, "clk_ref
  phase window").
- Setup at ss +0.490 ns, 0.001 ns under release 1.1's +0.491: in both the
  worst path is a gen_sat input against its budget (release 1.2 gen_sat[2]
  to input_stage/hist_fill[5], release 1.1 gen_sat[1] to
  input_stage/frame_cycle[1]); no cause was sought for 1 ps.
- Power 201.0 mW, 4.3 mW over release 1.1: clock network 30.8 mW against
  27.5 mW, with 102 more leaves and 108 spare flops on clk_smp.
- Routed wire +45,262 um (1 %) for the spares' tie nets, the longer clock
  tree and the ECO buffers.

Spare cells
-----------

- 108 groups of 11 cells on an 18 x 6 grid at 176.7 x 172.0 um over the
  centre band, 1,188 cells, 8,243 um2, FIRM and dont_touch, off the chains;
  flop clocks on clk_smp behind its root mux (specification, "Spare cells").
- Own check on ``7_eco`` (``make check-spares``): PASS, 108 of 108 groups
  complete, worst band reach 132.8 um (buf_4; bound 150 um), 1,571 cells
  outside the band at most 593.2 um from a mux2 (no bound), flop clocks
  behind clk_smp's root mux, ties, open outputs, FIRM and dont_touch.
- Broken copy (``make check-spares-broken``): each of its 9 faults reported
  (10 failure lines), nothing else.
- Sign-off passes with them, with no entry for them in the sign-off
  configuration: structure, equiv, rtl, electrical and clocks pass with the
  spares in the netlist.

clk_ref phase window
--------------------

- SDC: inter-clock uncertainty clk_ref to clk_smp 0.60 ns setup and 0.30 ns
  hold, clk_smp to clk_ref 2.25 and 0.30 ns, in ``func``. Sign-off run 11
  times it at every corner.
- Slack left at each end (``make window-slacks`` on run 11's SPEF; table in
  the integration notes, "clk_ref and clk_smp"): early end at least +0.083
  ns (ff, epoch/strobe_epoch[8] hold), +0.309 (tt), +0.964 (ss); late end at
  least +8.144 ns (ss, the lockup scan path; the epoch crossing +8.325).
- The lockup path from clk_ref into the clk_smp scan input: +0.488 ns hold
  at ff beyond the window (release 1.1: +0.165 ns without it).

Long-net estimate
-----------------

- Per-layer capacitance from sign-off's extraction (``flow/settings.tcl``);
  tables before and after in ``runs/wire-correlation.rst``: per layer within 2
  %, global-route estimate medians 4 to 27 % above the extraction.
- The ECO's long-net step still finds 14 nets (release 1.1: 15), 12 of them
  SRAM input nets driven 500 to 1,015 um away.

Open, with reasons
------------------

- A make from a clean checkout of commit 71ba793 has not run: the
  one-piece make started at 2edd170 and its checkout was fast-forwarded
  before the ECO stage.
- Clock insertion at ss 3.467 ns, 0.033 ns under the limit: the lane 2 and
  lane 3 lockup gate copies cannot be sized earlier (sdlclkp_1); the tree
  hangs them two inverting stages above their nearest level-2 cell, and no
  higher tap was tried.
- The tree's 0.15 ns later leaves against release 1.1: the level-4 cell with
  six loads explains part; the rest is not found.
- Mutant 28 survives: a bench check caught it only by reaching into the SRAM
  models, which sign-off's design check fails; no port-level form exists,
  since the mutant changes no port. Mutants 11 and 20 are equivalent by the
  specification (``doc/verification.rst``).
- Spare check: the free site each side and placement legality are not
  judged by the check (legality by sign-off's placement check).
- The 14 long nets that the ECO still splits: why the repair before
  detailed route leaves them is not measured.
- The starting utilization is 369 um2 under 48 %; the fallback grids were
  not needed and are not tried.

Targets and results of release 1.2
----------------------------------

The README's targets table while release 1.2 was the signed-off release;
**run 11** = sign-off run 11, **own checks** = the own checks of the same
``make signoff`` on its database and SPEF.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
     - run
   * - output interval, all 64 taps live
     - 16 cycles, 64 taps
     - 16 cycles, 64 taps
     - run 11, ``goals``
   * - input to output latency, zero delay
     - at most 48 cycles
     - 46 cycles
     - run 11, ``goals``
   * - epoch strobe to every new tap
     - at most 1,400 cycles
     - at most 657 cycles at any frame phase, derived from the RTL (specification, "Engine"); 655 measured, with the vectors' strobes captured at frame cycle 0
     - run 11, ``goals`` (655)
   * - bench runs bit-exact with the model
     - all runs
     - 18 of 18 items
     - run 11, ``bench``
   * - gate-level runs, synthesised and final netlist
     - 3 random starts and all ones
     - 24 of 24 items
     - run 11, ``gatesim``
   * - coverage, lines and branches
     - 90 %
     - 99.41 % lines, 98.02 % branches
     - run 11, ``coverage``
   * - mutants, all and control
     - 85 % of 30, 70 % of 20
     - 27 of 30, 20 of 20
     - run 11, ``mutants``
   * - cells in the synthesised netlist
     - corrected plan 108,300; sign-off ceiling 114,000
     - 108,280 (105,639 without buffers and ties)
     - run 11, ``size``
   * - final netlist against the RTL
     - proved
     - 7 of 7 items (15,649 of 16,033 next states proved, the rest in 64 random runs)
     - run 11, ``rtl``
   * - final netlist equal to the synthesised one
     - proved
     - 6 of 6 items
     - run 11, ``equiv``
   * - die area (locked goal)
     - 6,432,600 to 6,432,800 um2
     - 6,432,698 um2
     - run 11, ``goals``
   * - starting utilization
     - 45 to 48 %
     - 47.99 % (spares included)
     - own checks, ``make util``
   * - setup, every mode and corner
     - met
     - worst +0.490 ns (func, ss); tt +2.574, ff +3.052; shift +8.812 at ss
     - run 11, ``slack``
   * - hold at ss, tt, ff, both modes
     - met
     - func: ss +0.513, tt +0.209, ff +0.083 ns; shift: ss +0.484, tt +0.188, ff +0.097 ns
     - run 11, ``slack``
   * - hold cells
     - under 8 % of standard-cell area
     - 26 cells, 262.8 um2 of 1,037,929 um2, 0.03 %; tt hold +0.209 ns (func), +0.188 ns (shift)
     - own checks, ``make hold-share``
   * - clock-pin slew at tt, port-register skew
     - 150 ps; sign-off's bound
     - pass: 144.16 ps at tt; port skew at most 0.097 ns (scan_clk, limit 1.2; clk_smp, limit 0.5)
     - run 11, ``clocks``
   * - slew, capacitance, fanout, port buffers
     - Liberty and 0.75 ns; a buffer at each port
     - pass: 0 pins over at every corner and mode
     - run 11, ``electrical``
   * - clock insertion delay per domain
     - at most 3.5 ns
     - met in every domain at every corner: ss scan_clk 3.467 ns, clk_smp 3.246, clk_ref 3.036, clk_host 2.938; tt at most 1.989; ff at most 1.311
     - own checks, ``make clock-report``
   * - clock skew per domain
     - at most 0.6 ns
     - met: ss clk_smp 0.516 ns, scan_clk 0.515, clk_host 0.117, clk_ref 0.040; at most 0.352 at tt, 0.236 at ff
     - own checks, ``make clock-report``
   * - clk_ref to clk_smp crossing pairs
     - at most 0.6 ns
     - 0.181 ns at ss (17 pairs; paths to scan data inputs and lockups left out)
     - own checks, ``make clock-report``
   * - clk_ref phase window
     - 0.25 ns either way at every corner, in the SDC
     - met: least slack left +0.083 ns at the early end (ff, epoch/strobe_epoch[8] hold), +8.144 ns at the late end (ss)
     - run 11, ``slack``; ``make window-slacks`` on its SPEF
   * - spare cells
     - 108 groups, each type within 150 um of every centre-band cell, tied, open, FIRM, off chains and tree builds
     - pass: 108 of 108 groups, 1,188 cells, worst 132.8 um (buf_4); the broken copy fails on each of its 9 faults
     - own checks, ``make check-spares check-spares-broken``
   * - global route
     - no overflow
     - no overflow; 23.73 % of met1 to met4 resources (router totals of the written guides)
     - the build's ``5_1_grt`` log
   * - detailed route, DRC, LVS
     - clean
     - 0 router violations, 4,469,512 um of wire, met5 none; DRC 0 markers; LVS pass
     - run 11, ``routing``, ``drc``, ``lvs``
   * - antenna
     - clean
     - pass: 0 nets
     - run 11, ``antenna``
   * - static IR drop
     - 3 % per rail
     - 0.031 % (vccd1, 0.55 mV) and 0.043 % (vssd1, 0.766 mV), static, ideal supplies at the met5 pins
     - run 11, ``ir``
   * - power
     - reported
     - 201.0 mW at tt, func, workload run (SRAMs 64.0 mW)
     - run 11, ``power``
   * - scan chains on the final database
     - 8, within 5 %, flush passes
     - 8 chains, 3.10 %, 7 lockups, spare flops off the chains; flush passes all 8 chains on the ECO netlist; report and flush fail on a broken chain
     - own checks, ``make scan``
   * - four-state check
     - no unknown control output
     - XCHECK PASS, 2,000 cycles
     - own checks, ``make xcheck``
   * - hand-off views against flat timing
     - within 20 ps
     - worst model minus flat +7.7 ps (setup, ss), +4.0 ps (hold, tt), +2.5 ps (hold, ff); LEF pass
     - own checks, ``make check-views``
   * - hold endpoints under 0.1 ns
     - reported
     - 0 at ss and tt; 4 (func) and 1 (shift) at ff, none below zero
     - own checks, ``make hold-reports``
