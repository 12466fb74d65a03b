Clock insertion delay at ss
===========================

Target (the project's own): insertion delay at most 3.5 ns per domain at every
corner, about 0.1 ns to spare at ss; skew at most 0.6 ns per domain; clk_ref to
clk_smp crossing pairs at most 0.6 ns. Measured by ``make clock-report`` on
sign-off's extracted parasitics.

Before: sign-off run 2's layout
-------------------------------

Latest clk_smp sink at ss_100C_1v60 (``engine/bank_slot[0][10]``, 3.597 ns),
stage by stage from an OpenSTA session on ``6_final.odb`` with run 2's SPEF
(``report_checks -format full_clock_expanded``)::

   stage                                   cell          load (pF)  slew (ns)  delay (ns)  arrival (ns)
   clk_smp pin to root mux                 mux2_4        0.041      0.220      0.436       0.460
   trunk0                                  clkinv_16     0.259      0.284      0.308       0.768
   level 6                                 clkinv_16     0.371      0.372      0.484       1.252
   level 5                                 clkinv_16     0.442      0.480      0.570       1.821
   level 4                                 clkinv_16     0.226      0.279      0.454       2.275
   level 3                                 clkinv_8      0.209      0.387      0.445       2.721
   level 2 (fanout 10)                     clkinv_16     0.235      0.257      0.382       3.103
   gate copy                               sdlclkp_4     0.027      0.160      0.480       3.583

- Five branch levels cost 2.34 ns; level 1 held 1,237 cells (662 leaves, 555
  gate copies, 20 macro buffers).

Change tried (closure layout, scripts of commit 3c25584)
--------------------------------------------------------

- Branch fanouts 16 and 6 at levels 2 and 3 (from 10 and 4), so that clk_smp
  needs four branch levels, not five.
- Tree stage (placement estimate, slow corner): level 4 at 2.074 ns (2.299
  before), level 3 at 2.736 (2.825), but level 2 at 3.236 (3.126): sixteen
  leaves per clkinv_16 cost 0.50 ns against 0.30, and four levels made the
  trunk two inverters (parity), not one. Leaves at 3.575 ns against 3.389.

After: closure layout, sign-off run 3's parasitics
--------------------------------------------------

``make clock-report REPORT_STAGE=6_final REPORT_SPEF_DIR=build/flowB/spef_run3``
(``6_final`` of the closure layout)::

   clock      corner          sinks  mean_ns   max_ns   min_ns  skew_ns   slew_ns
   clk_smp    ss_100C_1v60    13791    3.540    3.807    3.309    0.498     0.246
   clk_ref    ss_100C_1v60       20    3.868    3.874    3.856    0.018     0.093
   clk_host   ss_100C_1v60      612    3.776    3.844    3.588    0.255     0.208
   scan_clk   ss_100C_1v60    14423    3.800    4.127    3.559    0.569     0.246
   crossing clk_ref to clk_smp at ss_100C_1v60: 19 pairs, worst skew 0.408 ns
   clk_smp    tt_025C_1v80    13791    1.992    2.116    1.835    0.281     0.156
   clk_ref    tt_025C_1v80       20    2.169    2.174    2.160    0.014     0.060
   clk_host   tt_025C_1v80      612    2.145    2.184    2.028    0.156     0.130
   scan_clk   tt_025C_1v80    14423    2.133    2.319    1.970    0.350     0.156
   crossing clk_ref to clk_smp at tt_025C_1v80: 19 pairs, worst skew 0.218 ns
   clk_smp    ff_n40C_1v95    13791    1.346    1.425    1.229    0.197     0.115
   clk_ref    ff_n40C_1v95       20    1.457    1.462    1.447    0.015     0.045
   clk_host   ff_n40C_1v95      612    1.434    1.459    1.353    0.106     0.095
   scan_clk   ff_n40C_1v95    14423    1.437    1.551    1.315    0.235     0.115
   crossing clk_ref to clk_smp at ff_n40C_1v95: 19 pairs, worst skew 0.142 ns
   FAIL clk_smp insertion delay 3.807 ns at ss_100C_1v60
   FAIL clk_ref insertion delay 3.874 ns at ss_100C_1v60
   FAIL clk_host insertion delay 3.844 ns at ss_100C_1v60
   FAIL scan_clk insertion delay 4.127 ns at ss_100C_1v60

- The change made insertion worse: clk_smp 3.807 ns at ss against 3.597.
  Within 3.5 ns at tt and ff on every domain.
- scan_clk adds its port buffer (clkbuf_4, now required by sign-off's
  port-buffer item) ahead of the three root muxes.
- clk_ref and clk_host are brought to clk_smp's mean by delay cells, since
  scan_clk runs all three trees; their insertion follows clk_smp's.
- Skew within 0.6 ns everywhere (scan_clk 0.569 ns at ss, the closest);
  crossing pairs within 0.41 ns.

Next change
-----------

- Back to fanout 10 at level 2 (0.30 ns a stage), with one trunk inverter.
- Root muxes and the trunk's top at the sinks' centre with the pins' wire
  driven by the port buffers, and level 1 shared by fewer gate copies
  (555 of 1,237 cells): gate copies one level higher, each driving leaf
  buffers, cut level-1 items to about 700 and a branch level with them.
- Judge the tree at the tree stage against the sizing targets above before a
  route.

Release build
-------------

Own clock report on sign-off run 6's SPEF (``runs/release-build.rst``): at ss
the latest sinks are clk_smp 3.771 ns, clk_ref 3.828, clk_host 3.756 and
scan_clk 4.085 ns, all over 3.5 ns; scan_clk skew 0.632 ns is over 0.6 ns.
Within at tt (at most 2.283 ns) and ff (at most 1.532 ns). The tree is the
one described above; no tree change was made for the release.

Second change: clock wire calibrated, overloaded branch cells split
--------------------------------------------------------------------

Read on the release build (``7_eco`` with sign-off run 6's ss SPEF against
the placement estimate of the same database, every clock-tree cell):

- Estimated clock wire capacitance over extracted: clk_smp branch nets 12 to
  17 % (level 5 0.531 against 0.470 pF), trunks 28 to 45 %, clk_ref and
  clk_host trunks 3 to 74 %; leaf nets within 2 %. The flow's estimate puts
  all clock wire on met3 (0.215 fF/um); routed clock wire shares met3 with
  met4 (0.148 fF/um).
- So the leaves read 0.26 ns later than extracted, while the delay cells that
  bring clk_ref and clk_host to clk_smp are cell-dominated: after extraction
  clk_ref landed 0.33 ns and clk_host 0.26 ns after clk_smp's mean, and
  scan_clk's latest sink (4.085 ns) is a clk_ref register.
- Level 2 outputs spread over 0.41 ns extracted (3.18 to 3.59 ns): the latest
  cells drove 0.23 to 0.29 pF of wire, the earliest 0.10 to 0.15 pF. At
  clkinv_16, the largest inverter, they cannot be made faster, so sizing held
  every other branch back to them.
- Most leaves already sit at the largest size (588 of 671 clkbuf_16; 476 of
  562 gate copies at sdlclkp_4), so the leaves cannot take up the branch
  spread.

Changes in ``flow/cts.tcl`` (one tree run):

- Clock wire capacitance of the placement estimate scaled to 0.87 of met3's,
  the extracted ratio of the branch nets; sizing and domain balance use it.
- A branch cell whose load exceeds 1.3 times its level's median is split in
  two by location (levels of 8 cells or more): 12 of 79 level-2 cells split
  (median 0.177 pF), none at level 3; clk_smp levels now 91, 16, 4 and 1.

Tree stage (``4_cts``, the same database at 6 and 8 threads), own clock report
on the placement estimate with the calibrated clock wire, slow corner::

   tree                clk_smp mean/max/skew    clk_ref max  clk_host max  scan_clk max/skew  crossing
   release (a798d22)   3.521 / 3.895 / 0.640    3.889        3.701         4.142 / 0.640      0.387
   this change         3.478 / 3.759 / 0.522    3.456        3.422         4.007 / 0.522      0.143

- On the release build the same estimate read clk_smp's latest sink 0.124 ns
  later than extraction (3.895 against 3.771 ns) and its mean within 0.022 ns.
- Sizing: level 2 output spread 0.214 ns (0.318 before, on the uncalibrated
  estimate); leaves 0.466 ns.
- Worst slack after the tree stage: setup +0.48 ns, hold +0.06 ns (flow's
  combined report).

Routed, before the ECO (``6_final`` of the build of this change, sign-off's
SPEF from ``make eco``'s parasitics step), ``scripts/clock_report.tcl``::

   clock      corner          sinks  mean_ns   max_ns   min_ns  skew_ns   slew_ns
   clk_smp    ss_100C_1v60    13791    3.430    3.682    3.218    0.465     0.246
   clk_ref    ss_100C_1v60       20    3.391    3.399    3.381    0.018     0.094
   clk_host   ss_100C_1v60      612    3.454    3.490    3.274    0.216     0.178
   scan_clk   ss_100C_1v60    14423    3.683    3.934    3.469    0.465     0.246
   crossing clk_ref to clk_smp at ss_100C_1v60: 19 pairs, worst skew 0.146 ns
   clk_smp    tt_025C_1v80    13791    1.930    2.051    1.791    0.260     0.149
   scan_clk   tt_025C_1v80    14423    2.066    2.186    1.926    0.260     0.149
   clk_smp    ff_n40C_1v95    13791    1.308    1.383    1.198    0.185     0.103
   scan_clk   ff_n40C_1v95    14423    1.396    1.470    1.285    0.185     0.103

- Within 3.5 ns now: clk_ref (3.399 ns) and clk_host (3.490 ns; 0.010 ns to
  spare, not the 0.1 ns asked for). Skew within 0.6 ns in every domain
  (scan_clk 0.465 ns, from 0.632). Crossing pairs 0.146 ns.
- Still over at ss: clk_smp 3.682 ns, scan_clk 3.934 ns.
- Global route: no overflow, 23.36 % of met1 to met4; detailed route 0
  violations, 0 antenna nets.

Latest clk_smp sink after this change, stage by stage at ss (extracted)::

   stage                       cell        load (pF)  out arrival (ns)
   root mux                    mux2_4      --         0.461
   trunk0, trunk1              clkinv_16   0.142, 0.152   0.694, 0.924
   level 5 (fanout 4)          clkinv_16   0.611      1.493
   level 4, west (fanout 4)    clkinv_16   0.402      2.163
   level 3, west (fanout 6)    clkinv_16   0.426      2.720
   level 2, west (fanout 24)   clkinv_16   0.300      3.182
   lane 0 gate copy (8 regs)   sdlclkp_4   0.027      3.681

- The west branch is the latest at every level from level 4 down: its level-4
  and level-3 cells carry the largest loads of their levels (0.402 and 0.426
  pF) at clkinv_16, and lane 0's gate copies (sdlclkp_4, the largest gate)
  take 0.46 to 0.52 ns.
- scan_clk runs 0.25 ns behind clk_smp on the same sinks: its port buffer
  (clkbuf_4, required at every port by sign-off) and the wire to the three
  root muxes.

After the ECO: sign-off run 7's SPEF
------------------------------------

``make clock-report REPORT_STAGE=7_eco
REPORT_SPEF_DIR=build/signoff/duffel_mpr/parasitics`` on the calibrated-tree
build (own checks run once more after run 7)::

   clock      corner          sinks  mean_ns   max_ns   min_ns  skew_ns   slew_ns
   clk_smp    ss_100C_1v60    13791    3.431    3.687    3.185    0.502     0.238
   clk_ref    ss_100C_1v60       20    3.388    3.397    3.379    0.018     0.094
   clk_host   ss_100C_1v60      612    3.442    3.479    3.260    0.219     0.178
   scan_clk   ss_100C_1v60    14423    3.683    3.939    3.436    0.502     0.238
   crossing clk_ref to clk_smp at ss_100C_1v60: 19 pairs, worst skew 0.141 ns
   clk_smp    tt_025C_1v80    13791    1.931    2.053    1.774    0.279     0.142
   clk_ref    tt_025C_1v80       20    1.882    1.887    1.876    0.011     0.059
   clk_host   tt_025C_1v80      612    1.936    1.958    1.826    0.132     0.110
   scan_clk   tt_025C_1v80    14423    2.066    2.188    1.909    0.279     0.142
   crossing clk_ref to clk_smp at tt_025C_1v80: 19 pairs, worst skew 0.114 ns
   clk_smp    ff_n40C_1v95    13791    1.308    1.384    1.190    0.194     0.100
   clk_ref    ff_n40C_1v95       20    1.263    1.268    1.257    0.011     0.045
   clk_host   ff_n40C_1v95      612    1.302    1.316    1.224    0.092     0.079
   scan_clk   ff_n40C_1v95    14423    1.395    1.472    1.278    0.194     0.100
   crossing clk_ref to clk_smp at ff_n40C_1v95: 19 pairs, worst skew 0.094 ns
   FAIL clk_smp insertion delay 3.686822180881677 ns at ss_100C_1v60
   FAIL scan_clk insertion delay 3.938565917849246 ns at ss_100C_1v60

Against release 1.0 (run 6's SPEF), at ss:

- clk_smp latest sink 3.687 ns (3.771), skew 0.502 ns (0.569).
- clk_ref 3.397 ns (3.828) and clk_host 3.479 ns (3.756): within 3.5 ns.
- scan_clk 3.939 ns (4.085), skew 0.502 ns (0.632): skew within 0.6 ns.
- Crossing pairs 0.141 ns (0.378).
- Sign-off run 7: SIGNOFF PASS; setup +0.430 ns, hold at ff +0.068 ns (func)
  and +0.060 ns (shift); sign-off's port skew 0.170 ns (0.308).

Next change
-----------

Two tree changes have been routed and signed off; a third (two top cells)
was tried at the tree stage only. From the
stage-by-stage path above, what each part of the latest clk_smp path can give
at ss, judged on the figures of this build:

- Root mux and trunk (0.92 ns to the top cell): the mux2_4 takes 0.41 ns into
  a light load and the kit's inverting mux is slower at every load, so the
  root stays; the two trunk inverters exist for the inversion count.
- Level 5 drives 0.611 pF. Two top cells, each driving two level-4 cells,
  both driven by the last trunk inverter, about halve that load. Tree-stage
  trial on the release placement (``flow/cts.tcl`` of commit e5f8c8c with
  branch fanouts 16, 6, 4, 2 and the loop stopped at two top cells; not
  routed, not in the flow), own clock report on the calibrated estimate,
  slow corner::

     tree                clk_smp mean/max/skew    clk_ref max  clk_host max  scan_clk max/skew  crossing
     e5f8c8c (run 7)     3.478 / 3.759 / 0.522    3.456        3.422         4.007 / 0.522      0.143
     two top cells       3.302 / 3.568 / 0.482    3.334        3.422         3.816 / 0.482      0.157

  Level-2 sizing target 2.823 ns (2.974), leaves 3.120 ns (3.272). clk_host's
  one delay cell now lands it 0.128 ns after clk_smp's mean. Run 7's tree read
  0.07 ns later at this stage than extracted (3.759 against 3.687 ns), so the
  trial points to about 3.50 ns for clk_smp and 3.75 ns for scan_clk after
  routing.
- Levels 4 and 3 on the west side carry their levels' largest loads at the
  largest inverter: splitting a cell whose fastest size still arrives over its
  level's median by more than 0.05 ns (a tree-stage trial that split on the
  sizing target instead split 9 of 16 level-3 cells and widened their spread
  from 0.135 to 0.254 ns; stopped).
- Leaves: sdlclkp_4 is the largest gate and takes 0.46 to 0.52 ns at 8
  registers; fewer registers per copy adds level-1 items and a branch level.
- scan_clk: its port buffer and the wire to three root muxes add 0.25 ns on
  every sink; scan_clk needs clk_smp at about 3.25 ns to meet 3.5 ns.

Estimated together with the trial, these bring clk_smp to about 3.45 ns,
not the 3.4 ns that leaves 0.1 ns to spare, and not scan_clk to 3.5 ns. Meeting 3.5 ns with margin
on every domain takes a shorter path than this tree has between the root mux
and the registers of a 3,200 um wide die: six inverting stages (two trunk,
four branch levels) and a leaf buffer or gate.
Third change: two top cells, faster roots, sharper level 2
----------------------------------------------------------

Read on the tree-stage trial of two top cells (``4_cts`` on the release
placement, calibrated estimate, slow corner): the latest clk_smp registers
sit behind lane gate copies (sdlclkp_4, 0.45 to 0.56 ns) whose level-2 driver
arrives late with a slow edge. One such driver was a clkinv_8 at 0.20 pF (0.34
ns of slew); the gate copies behind it took 0.53 ns against 0.45 ns behind a
sharper edge. The root mux2_4 takes 0.45 ns into the first trunk inverter and
scan_clk's clkbuf_4 port buffer 0.23 ns into the three root muxes.

Trials at the tree stage (``flow/cts.tcl`` with the settings below, stopped
after the domain balance; not routed), own clock report on the calibrated
estimate, slow corner::

   trial                         clk_smp mean/max/skew   clk_ref max  clk_host max  scan_clk max/skew  crossing
   run-7 tree (e5f8c8c)          3.478 / 3.759 / 0.522   3.456        3.422         4.007 / 0.522      0.143
   two top cells                 3.302 / 3.568 / 0.482   3.334        3.422         3.816 / 0.482      0.157
   + mux2_8 roots, buf_8 port    3.224 / 3.490 / 0.482   3.293        2.993         3.683 / 0.676      0.194
   + split at 1.15               3.230 / 3.466 / 0.429   3.293        3.437         3.659 / 0.429      0.173
   + level-3 fanout 4 instead    3.492 / 3.681 / 0.470   3.481        3.437         3.874 / 0.470      0.163
   split 1.15, second sizing     3.245 / 3.506 / 0.476   3.293        3.361         3.699 / 0.476      0.175
   split 1.15, slew 0.30         3.235 / 3.447 / 0.421   3.293        3.437         3.640 / 0.421      0.219
   split 1.15, slew 0.30, second 3.234 / 3.447 / 0.419   3.293        3.360         3.640 / 0.419      0.161

- Rows from the third down have mux2_8 roots and a buf_8 port buffer; the
  last three also take clkbuf_4 to clkbuf_16 as the last balance step.
- The mux2_8 and buf_8 took 0.08 ns off clk_smp and 0.13 ns off scan_clk.
  clk_host's one delay cell was then dropped (its gap 0.217 ns to clk_smp's
  mean): scan_clk skew 0.676 ns.
- Level-3 fanout 4 made five branch levels and three trunk inverters (the
  trunk ran 1,619 um against the 1,600 um step): 0.2 ns later.
- The branch slew limit of 0.30 ns took the latest sink from 3.466 to 3.447
  ns. The second sizing pass alone made it later (3.506 ns); with the slew
  limit it left clk_smp as it was and took clk_host from 3.437 to 3.360 ns.
- Committed as the last row (commit 564aa23); taken back after sign-off run 8
  (below).

Routed, before the ECO (``6_final`` of the build of commit 564aa23, sign-off's
SPEF from ``make eco``'s parasitics step), ``scripts/clock_report.tcl``::

   clock      corner          sinks  mean_ns   max_ns   min_ns  skew_ns   slew_ns
   clk_smp    ss_100C_1v60    13791    3.236    3.470    2.988    0.482     0.258
   clk_ref    ss_100C_1v60       20    3.188    3.197    3.177    0.020     0.094
   clk_host   ss_100C_1v60      612    3.342    3.379    3.274    0.105     0.183
   scan_clk   ss_100C_1v60    14423    3.433    3.662    3.180    0.482     0.258
   crossing clk_ref to clk_smp at ss_100C_1v60: 19 pairs, worst skew 0.097 ns
   clk_smp    tt_025C_1v80    13791    1.860    1.985    1.708    0.277     0.156
   scan_clk   tt_025C_1v80    14423    1.969    2.092    1.814    0.277     0.156
   clk_smp    ff_n40C_1v95    13791    1.263    1.348    1.155    0.193     0.114
   scan_clk   ff_n40C_1v95    14423    1.335    1.419    1.226    0.193     0.114
   FAIL scan_clk insertion delay 3.662 ns at ss_100C_1v60

- The extracted latest clk_smp sink reads 0.023 ns later than the tree-stage
  estimate (3.470 against 3.447 ns); run 7's read 0.07 ns earlier.
- Tree stage: setup +0.42 ns, hold +0.05 ns; global route: setup +0.16 ns,
  hold +0.06 ns (flow's combined report), no overflow, 23.36 % of met1 to met4.

After the ECO: sign-off run 8's SPEF
------------------------------------

``scripts/clock_report.tcl`` as ``make signoff`` ran it in that build
(rising edge at every sink), on sign-off run 8's SPEF, slow corner::

   clock      corner          sinks  mean_ns   max_ns   min_ns  skew_ns   slew_ns
   clk_smp    ss_100C_1v60    13791    3.236    3.469    2.988    0.481     0.244
   clk_ref    ss_100C_1v60       20    3.182    3.191    3.172    0.019     0.094
   clk_host   ss_100C_1v60      612    3.342    3.383    3.271    0.112     0.181
   scan_clk   ss_100C_1v60    14423    3.433    3.661    3.180    0.481     0.244
   crossing clk_ref to clk_smp at ss_100C_1v60: 19 pairs, worst skew 0.101 ns

Sign-off run 8 (``runs/signoff-run-8.rst``): SIGNOFF PASS, setup +0.321 ns,
hold at ff +0.068 ns (func) and +0.064 ns (shift), 26 hold cells (0.03 %),
clock-pin slew at tt 149.1 ps. Routed picture ``runs/img/run8-routed.png``,
congestion map ``runs/img/run8-congestion.png`` (every layer within 0.85
points of the router's totals; no overflow).

Corrected measure: each sink on the edge it acts on
---------------------------------------------------

Sign-off's sink list for run 8 (``timing/func/ss_100C_1v60/sta.tsv``) put
the latest clk_smp sink at ``scan_lockup_0_1/GATE_N``, 3.511 ns, where the
own report had none over 3.469 ns. The dlxtn lockup latches open on the
falling edge of GATE_N; the own report had timed every sink on the rising
edge. An OpenSTA session on run 8's SPEF gave that pin 3.356 ns on the
rising edge and 3.688 ns on the falling one (counted from the falling source
edge, late derate).

``scripts/clock_report.tcl`` now times a clock pin whose kit name ends in
``_N`` on the falling source edge and prints those sinks apart. The three
builds again, each on its own sign-off SPEF, slow corner (run 6 is release 1.0)::

   build    clock      max_ns  skew_ns  falling-edge sinks, latest  rising-edge latest
   run 6    clk_smp    3.771   0.569    5, 3.753                    3.771
   run 6    clk_ref    4.043   0.232    1, 4.043                    3.828
   run 6    clk_host   3.756   0.224    1, 3.747                    3.756
   run 6    scan_clk   4.288   0.834    7, 4.288                    4.085
   run 7    clk_smp    3.698   0.513    5, 3.698                    3.687
   run 7    clk_ref    3.620   0.242    1, 3.620                    3.397
   run 7    clk_host   3.479   0.219    1, 3.479                    3.479
   run 7    scan_clk   3.939   0.502    7, 3.936                    3.939
   run 8    clk_smp    3.687   0.699    5, 3.687                    3.469
   run 8    clk_ref    3.487   0.315    1, 3.487                    3.191
   run 8    clk_host   3.619   0.348    1, 3.619                    3.383
   run 8    scan_clk   3.900   0.720    7, 3.900                    3.661

- Crossing pairs: run 6 0.454 ns, run 7 0.269 ns, run 8 0.293 ns.
- At tt and ff every domain is within 3.5 ns and 0.6 ns in runs 7 and 8 (at
  most 2.244 and 1.498 ns) and in run 6 (at most 2.380 and 1.560 ns).
- At ``scan_lockup_0_1/GATE_N`` (run 8) the falling edge arrives 0.33 ns
  after the rising edge; clk_ref's lockup (run 7) lands 0.22 ns after
  clk_ref's latest register. The root mux is the largest part of it:
  at ss into 0.05 pF a mux2_8 takes 0.36 ns to the rising output edge and
  0.65 ns to the falling one (mux2_4: 0.45 and 0.63 ns). The tree step sizes
  and balances on the rising edge only.
- Run 8 moved the registers' rising edge earlier (latest 3.469 ns, earliest
  2.988 ns) and the lockups' falling edge did not follow, so its skew at ss
  is over 0.6 ns in clk_smp (0.699 ns) and scan_clk (0.720 ns). Run 7 is
  within 0.6 ns everywhere.
- So the third change is taken back: ``flow/cts.tcl`` is again commit
  e5f8c8c's, which built run 7, and the committed ``runs/signoff.csv`` is
  run 7's. Run 8 stays recorded in ``runs/signoff-run-8.rst``.

Three routed tree changes have now missed the 3.5 ns insertion target at ss
(sign-off runs 3, 7 and 8). Best figures, run 7 on the corrected measure:
clk_smp 3.698 ns, clk_ref 3.620, clk_host 3.479, scan_clk 3.939 ns.

Next change
~~~~~~~~~~~

- Size and balance the tree on the edge each sink acts on: the lockups'
  falling edge as a sink of its own level, so that the sizing target covers
  it, or the lockups driven from the level above their leaf.
- A root with even rise and fall (for example two nand2 stages in place of
  the mux2), then the run-8 tree (two top cells, mux-side and port-buffer
  sizes, the 0.30 ns branch slew limit), which brought the registers' rising
  edge to 3.469 ns.
- scan_clk adds its port buffer and the wire to three root muxes (0.19 ns in
  run 8): it meets 3.5 ns only with clk_smp's latest sink near 3.3 ns.

Fourth change: inverting roots, fast falling levels, lockup taps
----------------------------------------------------------------

Read on the third change (run 8, corrected measure): the registers' rising
edge reached 3.469 ns, the lockups' falling edge 3.687 ns, and the root and
trunk took 1.06 ns to the top cells (mux2_8 0.41 ns, two trunk inverters 0.65
ns); every branch level took 0.40 to 0.55 ns on clkinv_16. From the kit's
tables at ss:

- mux2_8 into 0.05 pF: 0.40 ns rising, 0.69 ns falling. mux2i_4: 0.61 ns
  rising, 0.29 ns falling, and it inverts, so with four branch levels the
  trunk needs one inverter, not two, for an even count.
- inv_16 at 0.4 pF, 0.3 ns input slew: 0.33 ns falling, 0.54 ns rising;
  clkinv_16 0.47 and 0.44 ns. Levels 5 and 3 fall on the registers' rising
  edge.
- Both favour the registers' rising edge and slow the falling one, which the
  lockups (GATE_N) and the SRAMs' read launch use.

Changes in ``flow/cts.tcl`` (one tree run, on the run-8 tree):

- Each root mux2 becomes a mux2i_4 under the same name; the trunk's inverter
  count includes the root's inversion (clk_smp: one trunk inverter over
  1,369 um).
- inv_8, inv_12 and inv_16 join the inverter sizes; a size is used only if
  the other edge's output slew stays within 0.60 ns at ss (SDC 0.75 ns).
- Each dlxtn lockup gets a leaf buffer of its own, or behind a lane gate a
  gate copy of its own, hung on the input net of the cell that drives its
  nearest level-2 cell: two inverting stages up, the leaves' polarity. That
  cell is sized on the lockup's falling edge to the domain's register mean,
  with a fresh placement estimate at each size.
- Only level 2 is split (a split level-3 cell gave a fifth branch level on a
  trial).

Trials at the tree stage (release placement, calibrated estimate, slow
corner; ``flow/cts.tcl`` variants stopped after the domain balance, not
routed). Registers are the rising-edge sinks; a dash marks lockup figures of
trials whose lockup taps had the wrong polarity (one inverting stage up) or
whose lockup sizing read a wire-less estimate::

   trial                              clk_smp regs mean/max   lockups latest   scan_clk regs max
   run-8 tree (564aa23)               3.234 / 3.447           --               3.640
   mux2i root                         3.140 / 3.351           3.761            3.576
   mux2i, lockup taps                 3.174 / 3.374           --               3.599
   mux2i, inv_*                       2.784 / 2.986           --               3.211
   mux2_8, inv_*                      2.883 / 3.093           --               3.286
   mux2i, inv_*, taps two stages up   2.811 / 2.966           3.152            3.191
   mux2_8, inv_*, taps two stages up  2.911 / 3.078           3.364            3.282

- The mux2i root took 0.10 ns off the registers; its single trunk inverter
  drives 0.52 pF (0.59 ns), so the gain is less than the stage's 0.23 ns.
- inv_* on the falling levels took a further 0.37 ns off the latest register
  and cut the leaves' spread at the sizing step from 0.39 to 0.24 ns.
- In the last mux2i trial the lockup sizing read each size after swapMaster
  without a fresh estimate: the swap drops the estimated wire of the nets at
  the cell, and a probe session read that lockup 0.37 ns early after swapping
  it out and back. The committed step estimates again at each size.
- SRAM read paths (launch on the falling edge) at ss on the same trials:
  worst setup slack 2.69 ns, against 3.54 ns on the run-8 tree.

Tree stage of the build of commit 47b2852 (``4_cts``, release placement, 8
threads), own clock report on the calibrated estimate::

   clock      corner          sinks  mean_ns   max_ns   min_ns  skew_ns   slew_ns
   clk_smp    ss_100C_1v60    13791    2.659    2.890    2.517    0.374     0.255
   clk_ref    ss_100C_1v60       20    2.607    2.626    2.373    0.253     0.094
   clk_host   ss_100C_1v60      612    2.648    2.671    2.396    0.275     0.211
   scan_clk   ss_100C_1v60    14423    2.883    3.112    2.606    0.506     0.255
   crossing clk_ref to clk_smp at ss_100C_1v60: 17 pairs, worst skew 0.036 ns
   clk_smp    tt_025C_1v80    13791    1.560    1.713    1.458    0.255     0.169
   scan_clk   tt_025C_1v80    14423    1.687    1.830    1.483    0.347     0.169
   clk_smp    ff_n40C_1v95    13791    1.093    1.196    1.004    0.192     0.133
   scan_clk   ff_n40C_1v95    14423    1.180    1.270    1.010    0.260     0.133
   clock report: within 3.5 ns insertion and 0.6 ns skew

- Latest sinks at ss: clk_smp's lockups (falling edge) 2.890 ns, its
  registers 2.816 ns; scan_clk 3.112 ns (lockups), 3.041 ns (registers).
- Lockup sizing: the four lane lockups' gate copies came out sdlclkp_1 at
  2.86 to 2.96 ns, clk_smp's own lockup leaf a clkbuf_1 at 2.84 ns, against a
  register mean of 2.81 ns.
- clk_ref and clk_host take one delay cell each (0.07 and 0.08 ns from clk_smp's
  mean).
- Worst slack after the tree stage (flow's combined report): setup +0.54 ns,
  hold +0.07 ns; 21 hold buffers.
- Crossing pairs: 17 under the report of commit 47b2852, which leaves out
  paths to scan data inputs and lockups (they run only in shift, on
  scan_clk); the earlier figures (19 pairs) counted every timed path.
- SRAM clock pins at ss (same estimate, own OpenSTA session): rising edge
  2.56 to 2.73 ns, falling edge 3.62 to 4.04 ns from the falling source edge,
  0.97 to 1.31 ns after the rising one (run 8's mux2_8 root falls 0.29 ns
  slower than it rises at ss; the other levels of run 8 were not read so). The SRAMs capture address, data and controls on the rising edge,
  the edge the report times them on; they launch read data on the falling
  one, which only the read paths' setup and hold see.

Routed, before the ECO (``6_final`` of the build of commit 47b2852, sign-off's
SPEF from ``make eco``'s parasitics step), ``scripts/clock_report.tcl``::

   clock      corner          sinks  mean_ns   max_ns   min_ns  skew_ns   slew_ns
   clk_smp    ss_100C_1v60    13791    2.708    2.893    2.520    0.373     0.278
   clk_ref    ss_100C_1v60       20    2.520    2.537    2.316    0.221     0.096
   clk_host   ss_100C_1v60      612    2.651    2.682    2.335    0.346     0.261
   scan_clk   ss_100C_1v60    14423    2.931    3.117    2.550    0.567     0.278
   crossing clk_ref to clk_smp at ss_100C_1v60: 17 pairs, worst skew 0.151 ns
   clk_smp    tt_025C_1v80    13791    1.524    1.676    1.390    0.286     0.165
   scan_clk   tt_025C_1v80    14423    1.651    1.794    1.427    0.366     0.165
   crossing clk_ref to clk_smp at tt_025C_1v80: 17 pairs, worst skew 0.107 ns
   clk_smp    ff_n40C_1v95    13791    1.009    1.115    0.910    0.205     0.119
   scan_clk   ff_n40C_1v95    14423    1.096    1.190    0.930    0.260     0.119
   crossing clk_ref to clk_smp at ff_n40C_1v95: 17 pairs, worst skew 0.076 ns
   clock report: within 3.5 ns insertion and 0.6 ns skew

- Within 3.5 ns in every domain at every corner; at ss 0.38 ns to spare on
  scan_clk (3.117 ns), 0.61 ns on clk_smp (2.893 ns).
- Latest sinks at ss are the lockups' falling edge (clk_smp 2.893 ns,
  registers 2.868 ns); clk_ref's and clk_host's lockups land 0.22 and 0.35 ns
  before their registers' latest.
- Skew within 0.6 ns: scan_clk 0.567 ns at ss is the closest (0.033 ns to
  spare); clk_smp 0.373 ns.
- Global route: no overflow, 23.37 % of met1 to met4; detailed route 0
  violations after the antenna rounds.

After the ECO: sign-off run 9's SPEF
------------------------------------

In ``runs/signoff-run-9.rst``: insertion within 3.5 ns in every domain at
every corner (at ss scan_clk 3.185 ns, clk_smp 2.966 ns); scan_clk skew at ss
0.627 ns, over 0.6 ns, since the ECO put a buffer after clk_smp's mux2i root
(its rising output was over the ECO's 0.525 ns slew bound) and so delayed
clk_smp's tree alone by 0.10 ns. Crossing pairs 0.242 ns.

After the ECO change: sign-off run 10's SPEF
--------------------------------------------

The ECO of commit cf7515e leaves clock nets to the tree (``runs/signoff-run-10.rst``):
no buffer behind clk_smp's root. On run 10's SPEF: insertion at ss scan_clk
3.119 ns, clk_smp 2.895, clk_host 2.680, clk_ref 2.538 ns (before the ECO 3.117
and 2.893); skew at ss scan_clk 0.570 ns, clk_smp 0.376 ns; crossing pairs
0.156 ns. Every domain within 3.5 ns and 0.6 ns at every corner.

Next change
~~~~~~~~~~~

- Time each size of the level sizing on a fresh estimate, as the lockup
  sizing does.
- scan_clk skew at ss has 0.030 ns to spare: earliest sink 2.549 ns, latest
  3.119 ns, a lockup on the falling edge (the latest register 3.092 ns). Which
  sink is the earliest was not read.
