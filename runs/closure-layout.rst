Closure layout
==============

Run: the layout stages of the scripts at commit 3c25584 on the RTL of commit
1ba3980 (lanes' active files as packed arrays), in ``build/flowB``:
``make synth floorplan place``, ``make cts groute``, ``make droute finish``
(detailed route at 14 threads), then ``make congestion-map routed-image``,
``make clock-report hold-share REPORT_STAGE=6_final`` and ``make scan`` on
sign-off run 3's parasitics, then the ECO round (``flow/eco.tcl``,
``flow/eco_route.tcl``, scripts of commit e30ac28).

- Placement ran by make in the working tree, whose flow scripts then equalled
  those of commit 3c25584; the later stages ran by make in a copy of commit
  3c25584, since the working tree's RTL changed during the run (LANES = 3; the
  LANES = 4 registers unchanged). Synthesis and floorplan were made again in
  that copy and gave the same floorplan database (same SHA-256).
- The ECO round ran as the eco stage's commands by hand on ``build/flowB``, so
  that make did not consult the stamps of the copy.

Stages
------

- Synthesis: 108,112 standard cells and 10 SRAMs (108,496 before the packed
  files); 14,396 flip-flops.
- Floorplan: the frozen outline, die 3,200.22 x 2,010.08 um, core 6,913 sites
  x 731 rows.
- Placement (``flow/place.tcl``, 44 minutes): starting utilization 47.82 %
  after global placement, 48.07 % after repair (``make util``). Buffers beside
  the SRAM pins: 502 inputs, 320 outputs; 133 buffers on the tap broadcast;
  scan_clk port buffer. repair_design (20 % margin) repaired 794 slew and 3
  capacitance violations with 321 buffers. Flow setup +6.011 ns, hold +0.106 ns
  (placement estimate).
- Tree (``flow/cts.tcl``, 25 minutes): clk_smp 668 leaves, 548 gate copies, 20
  macro pins at level 1; branch levels of 78, 13, 4 and 1 clkinv (fanouts 16,
  6, 4, 4); two trunk inverters over 1,406 um. clk_ref and clk_host trees of
  their own with two delay cells each. repair_design after the tree: 54 slew
  and 9 capacitance violations, 95 buffers; 48 hold buffers. Flow setup
  +0.09 ns, hold +0.05 ns.
- Global route (``flow/global_route.tcl``, 22 minutes): no overflow. Router
  totals met1 34.73 %, met2 29.72 %, met3 17.24 %, met4 8.64 %, 23.44 % in all;
  6,173,499 um. repair_design (20 % margin): 775 slew violations, 67 buffers,
  736 resized. Antenna repair: 1,042 violations, 6,559 diodes in five
  iterations, 19 left on the router's estimate. Flow setup +0.12 ns, hold
  +0.06 ns. Pins over a limit on the flow's own estimate afterwards: 329, 310
  of them antenna diodes at 0.835 ns (the diodes come after the repair).
- Detailed route (``flow/detail_route.tcl``, 14 threads, 68 minutes): 0
  violations after the first route (37.6 minutes); antenna rounds left 40, 3
  and 0 nets; 4,433,357 um of wire (met1 1,705,425, met2 1,549,492, met3
  922,900, met4 255,540, met5 0).
- Congestion map (``make congestion-map``): per-layer totals within 1 point of
  the router's (met1 34.91 against 34.73 %, met2 30.51 against 29.72, met3
  17.16 against 17.24, met4 7.69 against 8.64); picture ``doc/img/congestion.png``.
- Finish: fill, DEF, netlist, GDS (``6_final``).

Sign-off run 3 (``6_final``)
----------------------------

``signoff run signoff/duffel_mpr.toml -D flow=build/flowB -D final=6_final -j 12
--record`` at commit 323129d: SIGNOFF FAIL, 26 checks passing (rtl, equiv,
gatesim, drc with 236 rules and 0 markers, lvs, slack, routing, ir, power,
goals among them). Failing: electrical (255 slew pins at ss), clocks (4 clock
pins at 155.8 ps at tt) and three pending rows that found nothing under them
(antenna, capacitance, port buffers). Excerpts: ``runs/signoff-run-3.rst``.

- Setup: worst +0.312 ns (func, ss_100C_1v60, ``gen_sat[1]`` to
  ``input_stage/hist_fill[5]``).
- Hold: func ss +0.379, tt +0.148, ff +0.054 ns; shift ss +0.272, tt +0.111,
  ff +0.036 ns.
- ``make hold-share REPORT_STAGE=6_final``: 50 hold cells, 505.5 um2 of
  1,023,175 um2, 0.05 %; tt hold +0.148 ns func, +0.111 ns shift.
- ``make scan`` on ``6_final``: report passes (8 chains, 3.10 %), flush passes
  all 8 chains; both fail on a broken chain.
- ``make hold-reports`` on ``6_final``: 0 endpoints below zero in any corner
  and mode; shift ff worst +0.036 ns.

ECO round (``7_eco``)
---------------------

``flow/eco.tcl`` and ``flow/eco_route.tcl`` of commit e30ac28 on run 3's
parasitics (the make stage's commands, run by hand on ``build/flowB``):

- repair_design: 23 slew violations, 8 buffers, 6 cells resized; no setup or
  hold violation left; the gate copy
  ``clkrst/lane_gate[2].gate/gate_leaf32`` from sdlclkp_1 to sdlclkp_2 (its
  registers' clock pins over 0.235 ns at ss).
- 281 new, moved or rerouted cells, 825 neighbour nets, 853 nets rerouted.
- Detailed route in one attempt (no DRT-1231): 0 violations; one antenna net,
  repaired in one round; 0 antenna nets left.
- Flow report after the round (run 3's parasitics with estimates for the
  rerouted nets): setup +0.31 ns, hold +0.05 ns.

On the run-2 layout the same route stopped on a pin without access point
(DRT-1231) twice: ``input_stage/previous[5]`` RESET_B, then
``lanes[0].lane_unit/locked_seen`` RESET_B; each was passed once its cell's
nets lost their wires, which the stage now does by itself.
