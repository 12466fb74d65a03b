Routed design
=============

Run: ``make cts groute droute finish`` at commit b6e0530 (detailed route at
14 threads from commit f8713d8, same scripts), from the placed database of
commit eec05dc, then ``signoff run signoff/duffel_mpr.toml -j 12 --record`` at
commit cc12529 (whole-run figures in "Sign-off" below), then the project's
reports on sign-off's extracted parasitics.

Stages
------

- Tree (``flow/cts.tcl``): uniform-depth trees of ``runs/uniform-clock-tree.rst``;
  clk_smp 662 leaf buffers, 555 gate copies and 20 macro buffers at level 1,
  levels of 124, 31, 8, 2 and 1 clkinv; clk_ref and clk_host balanced to
  clk_smp with two and one delay cells. Flow setup +0.31 ns, hold +0.05 ns
  (combined mode, estimated wires); 28 hold buffers.
- Global route (``flow/global_route.tcl``): no overflow on any layer. Router
  totals: met1 32.60 %, met2 29.04 %, met3 17.91 %, met4 8.16 % of resources,
  22.82 % in all; 6,057,378 um. Repair: 339 slew and 30 capacitance
  violations, 267 buffers; antenna repair inserted 3,447 diodes in its first
  round. Flow setup +0.04 ns, hold +0.06 ns.
- Detailed route (``flow/detail_route.tcl``, 14 threads, 88 minutes): 0
  violations; antenna rounds left 82, 7, 3 and then 1 net; 4,319,433 um of
  wire (met1 1,630,828, met2 1,517,731, met3 939,848, met4 231,025, met5 0),
  854,906 vias. Design area 3,092,572 um2, 49 % of the core with macros.
- Finish (``flow/finish.tcl``): fill, DEF, netlist, GDS by KLayout.

Clock trees on sign-off's parasitics
------------------------------------

``make clock-report REPORT_STAGE=6_final REPORT_SPEF_DIR=build/spef_run2``
(sinks: register and SRAM clock pins; insertion from the clock pin)::

   clock      corner          sinks  mean_ns   max_ns   min_ns  skew_ns   slew_ns
   clk_smp    ss_100C_1v60    13791    3.344    3.597    3.152    0.445     0.243
   clk_ref    ss_100C_1v60       20    3.241    3.251    3.225    0.026     0.089
   clk_host   ss_100C_1v60      612    3.497    3.560    3.376    0.183     0.166
   scan_clk   ss_100C_1v60    14423    3.388    3.634    3.189    0.445     0.243
   crossing clk_ref to clk_smp at ss_100C_1v60: 19 pairs, worst skew 0.255 ns
   clk_smp    tt_025C_1v80    13791    1.901    2.040    1.781    0.259     0.148
   clk_ref    tt_025C_1v80       20    1.807    1.815    1.798    0.017     0.057
   clk_host   tt_025C_1v80      612    1.968    2.005    1.899    0.106     0.103
   scan_clk   tt_025C_1v80    14423    1.924    2.061    1.802    0.259     0.148
   crossing clk_ref to clk_smp at tt_025C_1v80: 19 pairs, worst skew 0.161 ns
   clk_smp    ff_n40C_1v95    13791    1.285    1.382    1.190    0.192     0.107
   clk_ref    ff_n40C_1v95       20    1.218    1.225    1.209    0.015     0.043
   clk_host   ff_n40C_1v95      612    1.333    1.359    1.283    0.076     0.076
   scan_clk   ff_n40C_1v95    14423    1.300    1.394    1.203    0.192     0.107
   crossing clk_ref to clk_smp at ff_n40C_1v95: 19 pairs, worst skew 0.107 ns
   FAIL clk_smp insertion delay 3.597 ns at ss_100C_1v60
   FAIL clk_host insertion delay 3.560 ns at ss_100C_1v60
   FAIL scan_clk insertion delay 3.634 ns at ss_100C_1v60

- Skew within 0.6 ns on every domain at every corner; crossing pairs within
  0.26 ns.
- Insertion over the 3.5 ns target at ss only: clk_smp by 0.10 ns, clk_host by
  0.06 ns, scan_clk by 0.13 ns. Cause: eight stages of 0.25 to 0.5 ns at ss
  from the root mux beside the south-edge pins (1.4 mm from the tree's top)
  to the leaves; the gate copies (sdlclkp_4, 0.5 ns) set the latest arrival.
  clk_host is balanced up to clk_smp's mean, since scan_clk runs every tree.
  Next change: move the tree's top and the root muxes nearer the sinks' centre
  (pins stay), or cut one level with larger leaf groups at clkbuf_16.

Hold cells and tt hold
----------------------

``make hold-share REPORT_STAGE=6_final REPORT_SPEF_DIR=build/spef_run2``::

   hold at tt_025C_1v80 in func: worst 0.174 ns, total 0.000 ns, 0 endpoints below zero
   hold at tt_025C_1v80 in shift: worst 0.120 ns, total 0.000 ns, 0 endpoints below zero
   hold cells: 28, 280.3 um2 of 1022637.0 um2 standard-cell area, 0.03 %
   hold share: 0.03 % is under the 8 % limit

The clock delay cells of the domain balance (three) are tree cells and not
counted.

Scan on the final netlist
-------------------------

``make scan SCAN_OUT_DIR=build/scan_run2``: the chain report on
``6_final.odb`` passes (8 chains of 1,772 to 1,827 flops, 3.10 % balance, 7
lockups, no chain ends on a synchroniser's first stage) and fails on a copy
with chain 3 broken; the flush test (Icarus, capture-clock protocol of the
specification) passes all 8 chains on ``6_final.v`` (``scan flush: PASS, 8
chains``) and fails 3 of 24 chain runs on a netlist with chain 3 broken.

Layout picture: ``doc/img/routed.png`` (``make routed-image``).
