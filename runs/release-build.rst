Release build: one make signoff from a clean checkout
=====================================================

What ran
--------

- A clean clone of commit 5c8bb6c, ``build/`` a link to an empty folder,
  an empty HOME, 15 cores: ``make signoff SIGNOFF_FLAGS="--release --record"``.
- Every stage ran from synthesis: SRAM views, synthesis, floorplan,
  placement, clock trees, global route, detailed route (14 threads), finish,
  sign-off's parasitics of ``6_final``, ECO round, ``7_eco``.
- Sign-off step: SIGNOFF ERROR at once ("CI and releases compare figures
  with the record; write it in a run of your own"). Sign-off refuses
  ``--release`` with ``--record``. Fixed in ``flow/signoff.mk`` (commit
  b4af147): a release run takes ``--release`` alone, after a recording run.

Stage times (wall clock, that run)
----------------------------------

==========================  ===========  ============================================
stage                       minutes      result
==========================  ===========  ============================================
views, synthesis            2            108,280 cells (size check of run 5)
floorplan, placement        24           starting utilization 47.84 % (``make util``)
clock trees                 14           worst slack +0.50 ns setup, +0.05 ns hold (flow)
global route                11           no overflow, 23.34 % of met1 to met4; 2 pins over a limit on the estimate
detailed route              29           0 violations, 0 antenna nets, 4,417,981 um
finish, parasitics          7            sign-off's SPEF of ``6_final``, 3 corners
ECO prepare                 4            220 slew pins on the SPEF; 151 resized, 56 buffers
ECO route, finish           31           one attempt, 0 violations, 0 antenna nets
==========================  ===========  ============================================

Stages to ``7_eco``: 2 h 01 min on this machine.

Own checks of that make signoff (first ``7_eco``)
-------------------------------------------------

- util, scan (report and flush, each also on a broken copy), xcheck,
  hold-reports, views and check-views: pass.
- clock-report and hold-share: fail, since the sign-off step left no SPEF.

Incident: a second make in the same build folder
------------------------------------------------

- ``make congestion-map THREADS=1`` was started in the same folder while the
  ECO ran. The thread count is a stamped setting, so it ran floorplan and
  placement again at one thread (19:09 to 19:33) and started the tree step;
  that was stopped before it wrote ``4_cts.odb``.
- ``2_floorplan.odb``, ``3_1_place_gp.odb`` and ``3_place.odb`` of that rerun
  are byte-equal (sha256) to those of a separate clean build at 8 threads of
  the same commit. The layout's placement is therefore the one that the tree
  was built on; the stamps were set back to 8 threads by hand.
- Rule kept: no second make in a build folder while one runs, and none with
  other settings.

Sign-off run 5 (recording run of that build)
--------------------------------------------

``signoff run signoff/duffel_mpr.toml -j 11 --record``: SIGNOFF FAIL, 25
checks pass; drc, slack and electrical fail (``runs/signoff-run-5.rst``).

1. slack: setup in func, -3.66 ns at ss, one endpoint:
   ``scan_lockup_6_1/Q`` (a dlxtn on clk_host) to the SCD pin of
   ``clkrst/ref_reset/first_stage`` (clk_ref).

   - Cause: the chains are stitched by placement; in this build chain 6
     passes from the clk_host domain into the clk_ref domain. The SDC bounds
     only the clk_host to clk_smp crossings, so sign-off timed this
     scan-only path as a synchronous transfer 32 ps wide with clk_ref's 2 ns
     setup uncertainty. In func scan_en = 0 deselects SCD.
   - Fix (commit 4859e54): ``constraints/func_scan_crossings.sdc``, read by
     sign-off's func mode after the main SDC: set_max_delay 12.2
     -ignore_clock_latency and set_false_path -hold from clk_host to clk_ref,
     as for the host crossings. The flow does not read it (its lockup false
     paths already remove the path).
   - Judged before the ECO rerun: ``signoff run --only
     lock,sdc,exceptions,constrained,slack`` on run 5's ``7_eco``: slack 45 of
     45 items, worst setup +0.441 ns; sdc, exceptions, constrained and lock
     pass.

2. electrical: 8 pins over 0.75 ns at ss, worst ``sram_in_buffer_335/A``
   0.881 ns (SRAM input buffers and antenna diodes of one net).

   - Cause: net ``net15023``, driven by ``wire15031``, a clkbuf_16 that the
     ECO's first round inserted; 14 loads in three places 300 to 600 um
     away (SRAM input buffers at x = 243 and 819 um, y = 31 um; a buffer at
     670, 201 um), 286 fF of wire. Slew 0.372 ns at the driver and 0.881 ns
     at the far loads: the wire's RC, not the driver. The ECO's third round
     wanted a stronger driver and had none ("the strongest of its family").
   - Fix (commits 4859e54, b23f8f8): for such a net the loads over the bound
     are grouped by place (150 um) and each group gets a buf_8 halfway
     between the driver and the group's centre (``insert_buffer
     -location``), on the placement estimate (on the global-route estimate
     insert_buffer stopped with EST-0104). Tried on run 5's ``7_eco`` with
     sign-off's SPEF: three buffers for the three groups.

3. drc: one npc.2 marker at (1617.90, 678.38) um, an NPC notch of 0.16 um.

   - Cause: ``lanes[2].lane_unit/_26069_`` (o21ai_0) abuts
     ``lanes[2].lane_unit/_26072_`` (and2_0) in a row; and2_0's NPC starts
     0.16 um inside its left edge above the joint, o21ai_0's runs to its
     right edge. The pair is from placement (``6_final`` has it); the kit's
     deck checks NPC space with notches (``npc.space(0.27)``).
   - Fix (commit b23f8f8): an NPC step in the ECO. ``flow/npc_pairs.py``
     lays each kind of abutting pair from the kit's GDS in its orientations
     and runs the deck's space check on the joint; the right cell of each bad
     pair is pushed one site right, padded one site on its left and
     legalised, and its nets are rerouted.
   - On run 5's ``7_eco``: 61,993 abutting pairs, 2,959 kinds, 1 kind bad
     (o21ai_0 beside and2_0, mirrored), 1 pair, the one sign-off found; after
     one move, 0.
   - Seen to fail on a bad input: ``tests/cases/npc/pairs.txt`` (o21ai_0 |
     and2_0 and the kit's conb_1 | o21ai_0 flagged; two nand3_1 | a21boi_0
     pairs pass).

ECO stage again, with the three fixes
-------------------------------------

``make eco`` in the same checkout after the fixes (flow files of commit
9c5d8f4; sign-off's parasitics of ``6_final`` ran again, since their stamp
counts the sign-off configuration):

- First round: 220 slew pins on sign-off's SPEF; 151 resized, 56 buffers;
  13,461 nets rerouted. Global-route estimate after it: 170 pins over.
- Second round: 14 pins over after it.
- Third round: 11, 2 and 1 drivers over 0.525 ns in three driver rounds;
  ``wire15031`` (clkbuf_16) got two buf_8 halfway to its far load groups
  (``eco_split_3_1``: 2 loads at 671, 201 um; ``eco_split_3_2``: 6 loads at
  818, 31 um); 0 pins over on the estimate after the round.
- NPC step: 61,925 abutting pairs, 1 bad (``_26069_`` | ``_26072_``);
  ``_26072_`` moved one site, 26 nets rerouted; 0 bad pairs after.
- Route: one attempt, 0 violations, 0 antenna nets; 7_eco written 21:48.

Sign-off run 6 and the own checks
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in the same checkout (flow files of
commit a798d22, no stage rebuilt): SIGNOFF PASS, 28 checks pass, 6 not
applicable (``runs/signoff-run-6.rst``).

- Worst setup +0.442 ns (func, ss); worst hold +0.062 ns (ff, both modes).
- electrical: 0 pins over in every mode and corner; drc: 0 markers.
- Own checks beside it: util (47.84 %), scan (report and flush; each fails on
  its broken copy), xcheck (2,000 cycles), hold-reports (0 endpoints below
  zero), views and check-views (worst +4.3 ps) pass.
- Own checks after it, on its SPEF: hold-share passes (0.05 %); clock-report
  fails: insertion delay at ss over 3.5 ns in every domain (clk_smp 3.771,
  clk_ref 3.828, clk_host 3.756, scan_clk 4.085 ns) and scan_clk skew 0.632 ns
  at ss. Its lines::

     clk_smp    ss_100C_1v60    13791    3.499    3.771    3.201    0.569     0.233
     clk_ref    ss_100C_1v60       20    3.822    3.828    3.812    0.017     0.094
     clk_host   ss_100C_1v60      612    3.716    3.756    3.532    0.224     0.180
     scan_clk   ss_100C_1v60    14423    3.760    4.085    3.453    0.632     0.233
     crossing clk_ref to clk_smp at ss_100C_1v60: 19 pairs, worst skew 0.378 ns
     clk_smp    tt_025C_1v80    13791    1.971    2.106    1.776    0.330     0.141
     scan_clk   tt_025C_1v80    14423    2.113    2.283    1.912    0.371     0.141
     clk_smp    ff_n40C_1v95    13791    1.336    1.425    1.196    0.228     0.104
     scan_clk   ff_n40C_1v95    14423    1.427    1.532    1.284    0.248     0.104

  (columns: clock, corner, sinks, mean, max, min, skew, worst clock-pin
  slew, in ns.)
- Congestion map of this global route (run by hand, not by make, since a
  make ran in the folder): met1 34.72 % against the router's 34.50, met2
  30.35 against 29.52, met3 17.36 against 17.42, met4 7.39 against 8.41; the
  map's check fails on met4 (1.02 points, bound 1). The router's only totals
  come before the repair and incremental route that follow the first antenna
  repair (commit 67fe308); the map reads the final routes.
- Routed picture ``doc/img/routed.png`` and congestion picture
  ``doc/img/congestion.png``: this build.
