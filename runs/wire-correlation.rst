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

Release 1.2 build figures (global-route estimate of the stage itself against
the extraction of its ``6_final``, and the count of nets that the ECO's
long-net step still finds) are recorded with that build.
