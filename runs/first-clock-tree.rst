First clock tree
================

Run: ``flow/cts.tcl`` on the placed database of the delay-oriented mapping at
RTL commit 13d2bdf (before the engine_stall change), with SRAM clock pins on
the register tree and leaf clones of the lane and engine gates. Figures from
``scripts/clock_report.tcl`` (insertion delay mean, max, min; skew over
registers and macro clock pins)::

   database build/flow/4_cts.odb, parasitics placement estimate
   clock      corner          sinks  mean_ns   max_ns   min_ns  skew_ns   slew_ns
   clk_smp    ss_100C_1v60    13791    4.469    5.408    3.892    1.516     1.406
   clk_ref    ss_100C_1v60       21    4.298    4.472    4.219    0.253     0.685
   clk_host   ss_100C_1v60      612    4.367    4.404    4.234    0.169     0.202
   crossing clk_ref to clk_smp at ss_100C_1v60: 21 pairs, worst skew 0.480 ns
   clk_smp    tt_025C_1v80    13791    2.580    3.142    2.243    0.900     0.915
   clk_smp    ff_n40C_1v95    13791    1.780    2.196    1.528    0.668     0.708
   clock report: 10 over the limits (3.5 ns insertion, 0.6 ns skew)

The tree misses the 3.5 ns insertion target on every domain at ss and the
0.6 ns skew target on clk_smp at every corner. The crossing pairs meet 0.6 ns.
Global routing of this database was started with antenna repair; its result is
not recorded here. The next change is the trunk and the leaf clustering of the
tree; it has not been run.
