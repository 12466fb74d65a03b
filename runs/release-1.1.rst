Release 1.1
===========

Released commit
---------------

- Commit 0d01c89. Its flow, constraint and sign-off files are those from
  which the run-10 build's ECO stage and sign-off run 10 ran (commit cf7515e),
  apart from one comment line of ``flow/eco.tcl`` (a count); the commits after
  it change records, README, integration notes, pictures and
  ``runs/signoff.csv`` only.
- Database: ``build/flow/7_eco.{odb,gds,def,v}`` of the run-10 build:
  synthesis to placement from the release-1.0 build, the tree stage to
  ``6_final`` from commit 47b2852, the ECO stage from commit cf7515e
  (``runs/signoff-run-10.rst``).

Verdicts
--------

- ``make signoff SIGNOFF_FLAGS=--record`` (checkout of commit cf7515e, empty
  HOME): sign-off run 10 SIGNOFF PASS, 28 checks; every own check passes
  (util, scan, xcheck, hold-reports, views and check-views, clock-report,
  hold-share); the make ends with "every check passed".
- ``signoff run --only lock`` beside the locked limits, own ``--out``: PASS, 2
  of 2 items.
- Release run: ``signoff run signoff/duffel_mpr.toml --release -j 11 --out
  /var/cache/signoff_release_1.1`` from a working checkout at commit e4b17c7
  beside the locked limits, ``build/`` a link to the run-10 build: SIGNOFF
  PASS, 30 checks pass (lock and record among them; record compared with run
  10's 17 figures, each equal), 4 not applicable (frozen, rebuilt, levels,
  faults); excerpts in ``runs/signoff-release-1.1.rst``.

Figures against the targets
---------------------------

The README's targets table holds them, each naming run 10 or the own checks of
its ``make signoff``. In short:

- Met: output interval 16 cycles with 64 taps; latency 46 cycles; epoch to
  taps at most 655 cycles; bench, gate-level, coverage, mutants; rtl and equiv;
  die area; starting utilization 47.84 %; setup +0.491 ns at ss; hold +0.065
  ns at ff (shift) and +0.068 ns (func); hold cells 0.03 %; electrical,
  antenna, DRC, LVS, IR (0.043 %); clock insertion at most 3.119 ns and skew at
  most 0.570 ns at ss; crossing pairs 0.156 ns; 8 chains at 3.10 % with flush;
  views within 7.6 ps of flat timing.
- Not met: none of the targets in the README's table.

Against release 1.0
-------------------

=====================================  ==============  ==============
figure                                 release 1.0     release 1.1
=====================================  ==============  ==============
latest clock sink at ss                4.288 ns        3.119 ns
scan_clk skew at ss                    0.834 ns        0.570 ns
clk_ref to clk_smp pairs at ss         0.378 ns        0.156 ns
setup at ss                            +0.442 ns       +0.491 ns
hold at ff (worst mode)                +0.062 ns       +0.065 ns
clock-pin slew at tt                   --              147.92 ps
clk_ref early phase allowance          0.310 ns        0.068 ns
power at tt, workload                  200.3 mW        196.7 mW
=====================================  ==============  ==============

Release 1.0's insertion and skew are each sink on the edge it acts on
(``runs/clock-insertion.rst``).

Hand-off views
--------------

- Built: GDS, LEF abstract, netlist, Liberty (max and min) and SPEF per
  corner, SDC for func and shift per corner, under ``build/flow/handoff/``,
  one OpenROAD session per corner, in run 10's ``make signoff``.
- Rebuild: ``make views check-views HANDOFF_ODB=build/flow/7_eco.odb`` after
  ``make eco`` (or ``make signoff``); no view is committed.
- View check: LEF pass (158 pins); setup at ss +7.6 ps, hold at tt +4.0 ps and
  at ff +2.5 ps worst model minus flat (bound 20 ps).
- Integration notes (``doc/integration.rst``) give this layout's figures.

Open, with reasons
------------------

- No one-piece ``make signoff`` of this commit from a clean checkout: the
  build's stages came from three commits (see above). A clean ``make eco`` of
  commit 0d01c89 (empty ``build/``, empty HOME, default settings, 2 h 55 min,
  its first hour beside the release run) rebuilt ``2_floorplan``,
  ``3_place``, ``4_cts``, ``5_2_route``, ``6_final``, ``7_eco_prepare``,
  ``7_eco_route`` and ``7_eco`` (odb, netlist, DEF) byte for byte;
  ``1_synth.v`` differs only in the checkout path of its source attributes,
  ``5_1_grt.odb`` in 39,381 bytes of record order with the same figures in its
  log, the GDS in bytes (not compared further). No sign-off or own check ran
  on that rebuild.
- Margins: clock-pin slew at tt 2.1 ps; scan_clk skew 0.030 ns; the chip top's
  clk_ref phase allowance 0.068 ns early (the epoch crossing's
  epoch/strobe_seen hold at ff).
- Congestion map check misses by 0.05 points on met4: the router's total is
  taken before the post-antenna repair.
- Mutant survivors 11, 20 and 28 (28's proof undecided); rtl proof with 384
  of 47,577 points on random cycles.
- ``LANES`` = 3 not placed or timed.
- SRAM timing and power are estimates (typical-only view, 10 % derate).
