Uniform-depth clock tree
========================

Runs: ``flow/cts.tcl`` up to the domain balance, on the placed database of
commit eec05dc (``build/flow/3_place.odb``), written to scratch databases and
read with one corner loaded at a time (placement-estimated wires, SDC in mode
``func``, clocks propagated). Sinks: 13,791 clk_smp register and SRAM clock
pins. Arrival is the latest rising edge at each pin; skew is latest minus
earliest; slew is the worst at a clock pin.

Variants
--------

============================================  ==========  =========  =========  =========  ===========
tree                                           mean ss     max ss     skew ss    skew tt    slew tt
============================================  ==========  =========  =========  =========  ===========
tree builder, trunk, 30-register gate copies   4.659 ns    5.298 ns   1.695 ns   0.907 ns   0.997 ns
own tree, clkbuf_16 branches                   4.771 ns    5.599 ns   1.070 ns   --         --
own tree, clkinv_16 branches, fanouts          3.931 ns    4.735 ns   1.075 ns   0.630 ns   0.45 ns
10 4 4 3 2 2 2 2, 12-register gate copies
as above, groups split over 150 um,            3.501 ns    3.884 ns   0.730 ns   0.410 ns   0.20 ns
fanouts 10 4 4 4 2 2 2, trunk step 1,600 um
as above, leaves sized to one arrival          3.553 ns    3.901 ns   0.636 ns   0.371 ns   0.20 ns
as above, every level sized, gate copies of    3.553 ns    3.846 ns   0.488 ns   0.307 ns   0.16 ns
8 within 120 um, delay buffers as leaf sizes
============================================  ==========  =========  =========  =========  ===========

The last row is the committed ``flow/cts.tcl``.

Findings
--------

- At ss a clkbuf_16 costs 0.45 to 0.73 ns a level at the loads of a
  die-wide tree; a clkinv_16 0.22 to 0.51 ns with a sharper edge. Inverter
  branches took 0.75 ns off the mean.
- The root mux (mux2_4) drove the 1.3 mm trunk wire in 0.61 ns; with the
  first trunk cell beside it, 0.28 ns.
- Gate copies of 12 registers spread over 400 um gave 0.70 ns of slew at ss;
  splitting every leaf group wider than its span removed it.
- Leaf sizing alone left 0.59 ns of leaf output spread, since the branch
  outputs already differed by 0.25 ns; sizing every level from the top down
  brought the leaf outputs to 0.45 ns and the sinks to 0.49 ns at ss.
- The latest sinks are the gate copies (sdlclkp_4, 0.5 ns at ss with eight
  registers): no smaller size keeps their slew within 0.26 ns at ss.
- Insertion stays over the 3.5 ns target in this estimate: eight stages of
  0.3 to 0.5 ns from a pin 1.4 mm from the tree's top. The first whole
  sign-off run read the tree builder's clk_smp mean as 3.735 ns with
  extracted wires, against 4.659 ns in this estimate.
