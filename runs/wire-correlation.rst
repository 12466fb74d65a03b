Signal wire correlation
=======================

What was run
------------

* ``scripts/wire_correlation.py`` on release 1.1's routed database (run-10
  build, ``6_final``, flow files of commit 47b2852 for that stage): sign-off's
  extraction at ss (``signoff_6_final/parasitics/ss_100C_1v60.spef``, maximum
  RC), routed length per layer from ``6_final.def``.
* Estimates of the same netlist:

  * placement estimate, platform values (``set_wire_rc -signal -layer met1``):
    ``scripts/wire_estimate.tcl`` with the flow settings of commit a78d17f;
  * global-route estimate, platform values: ``global_route`` run again on
    ``5_1_grt.odb`` (pin access, 30 congestion iterations, the stage's layer
    adjustments, 6 threads), then ``estimate_parasitics -global_routing``;
  * placement estimate, correlated values (``flow/settings.tcl`` of commit
    dbf56ec) on the same placement.

* 32,939 signal nets of 20 um or more routed wire; clock nets left out.
* Resistance was not correlated. Only capacitance was fitted.

Per layer: least-squares capacitance per um of routed wire
------------------------------------------------------------

=====  =========  ===============  ==============  ==============
layer  routed mm  extracted fF/um  platform fF/um  extracted/flow
=====  =========  ===============  ==============  ==============
met1   1,238      0.1855           0.1724          1.08
met2   1,216      0.1517           0.1362          1.11
met3   898        0.2061           0.2150          0.96
met4   219        0.1783           0.1481          1.20
=====  =========  ===============  ==============  ==============

Commit dbf56ec sets each layer to its extracted value (``set_layer_rc``), and
the placement estimate to the length-weighted values per direction:
horizontal (met1, met3) 0.1942 fF/um, vertical (met2, met4) 0.1558 fF/um.
Resistance stays the platform's, met1's in the placement estimate.

Extracted over estimated capacitance by routed length
-----------------------------------------------------

Median / 90th percentile / nets over 1.3.

============  ======  ===================  ===================  ===================
routed um     nets    placement, platform  placement, corr.     global route, plat.
============  ======  ===================  ===================  ===================
20-50         18,949  1.07 / 1.28 / 1,555  1.02 / 1.22 / 910    0.79 / 1.01 / 55
50-100        4,495   1.11 / 1.30 / 467    1.05 / 1.21 / 150    0.92 / 1.09 / 19
100-200       3,995   1.11 / 1.28 / 328    1.07 / 1.21 / 101    0.95 / 1.11 / 30
200-400       3,737   1.11 / 1.26 / 218    1.06 / 1.19 / 43     0.98 / 1.11 / 28
400-800       1,468   1.09 / 1.27 / 103    1.05 / 1.20 / 68     0.99 / 1.14 / 33
800 and more  295     1.14 / 1.74 / 87     1.11 / 1.90 / 89     1.01 / 1.16 / 2
============  ======  ===================  ===================  ===================

Diagnosis
---------

* On average the placement estimate read 7 to 14 % short; with the correlated
  values 2 to 11 %.
* The long nets that the ECO mended are detours, not a wrong capacitance per
  um. engine/epoch_memory/net13276: 482 um on the placement estimate (83.1 fF),
  1,031 um routed (559 um met1, 459 um met2), 192.7 fF extracted. Its driver
  engine/epoch_memory/place13276 (buf_6, placement repair) stands at (2655,
  1492) um, south of the EPOCH macro; its load sram_in_buffer_18/A at (2630,
  1949) um, north of it. The Steiner tree crosses the macro; the route goes
  round it. net13271 and net13272 are alike. A Steiner estimate cannot see this,
  whatever its values.
* The global-route estimate sees the detour: 0.19 pF on net13276, and 0.615 ns
  at sram_in_buffer_18/A at ss (extracted: 0.712 ns). Its median is within 5 %
  of extraction from 100 um up. Its residual is resistance: the guides give the
  net upper layers, the detailed router took met1 and met2 (about 5.7 times the
  resistance per um).
* The repair before detailed route runs on the global-route estimate, at 0.6 ns
  (0.75 ns less its 20 % margin). net13276 read 0.615 ns there on the re-run
  route; the stage's own repair left it at or under its bound, and the routed
  net came out at 0.712 ns.

After
-----

Release 1.2 build (``/var/cache/duffel-r12``): ``make wire-correlation`` on
its ``6_final`` (stages to ``6_final`` from the flow files of commit 2573d7c,
equal for those stages to release commit 71ba793's), sign-off's extraction at
ss, 33,272 signal nets of 20 um or more. The placement estimate is made afresh
on ``6_final``'s placement with ``flow/settings.tcl``; the global-route
estimate is the one the stage wrote (correlated values).

=====  =========  ===============  ==========  ==============
layer  routed mm  extracted fF/um  flow fF/um  extracted/flow
=====  =========  ===============  ==========  ==============
met1   1,256      0.1845           0.1855      0.99
met2   1,237      0.1514           0.1517      1.00
met3   893        0.2051           0.2061      1.00
met4   224        0.1817           0.1783      1.02
=====  =========  ===============  ==========  ==============

Extracted over estimated capacitance, median / 90th percentile / nets over 1.3:

============  ======  ===================  ===================
routed um     nets    placement, corr.     global route, corr.
============  ======  ===================  ===================
20-50         19,074  1.02 / 1.22 / 871    0.73 / 0.93 / 11
50-100        4,512   1.05 / 1.21 / 140    0.86 / 1.03 / 0
100-200       4,055   1.06 / 1.21 / 89     0.91 / 1.05 / 0
200-400       3,866   1.06 / 1.19 / 55     0.93 / 1.05 / 0
400-800       1,507   1.05 / 1.22 / 77     0.96 / 1.08 / 0
800 and more  258     1.10 / 1.86 / 82     0.94 / 1.09 / 0
============  ======  ===================  ===================

* Per layer the flow's values now match the extraction within 2 %.
* The global-route estimate, which the repair before detailed route reads,
  now reads high: medians 4 to 27 % over the extraction, no net over 1.3 from
  50 um up.
* The placement estimate keeps its long tail (82 of 258 nets from 800 um up
  over 1.3): Steiner lengths against detours, as above.
* ECO long-net step on the same ``6_final``
  (``build/flow/logs/7_eco_prepare.log``): 14 nets over 0.6 ns on the
  extraction after the ECO's first repair, each split by a buffer halfway, 0
  near-load drivers made stronger (release 1.1, run 10: 15 nets). Twelve of
  the 14 feed SRAM inputs at the macros' pin edges (four of lane 0's history
  copy A, one of its copy B, five of engine/state_memory, two of
  engine/epoch_memory), each driven 500 to 1,015 um away; one is a host FIFO
  net (166 um), one a 508 um net beside lane 2's copy A. The
  correlation did not lower the count. Why the repair before detailed route
  leaves these nets, with a capacitance estimate that now reads high, is not
  measured (resistance on the layers that the router chose is the candidate,
  as above).
