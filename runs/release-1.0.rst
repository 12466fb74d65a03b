Release 1.0
===========

Released commit
---------------

- Commit be85472. Its flow, constraint and sign-off files are those of commit
  a798d22, from which the release build's ECO stage and sign-off run 6 ran;
  the commits between them and after them change records, README,
  specification text, integration notes and ``runs/signoff.csv`` only.
- Database: ``build/flow/7_eco.{odb,gds,def,v}`` of the release build
  (``runs/release-build.rst``).

Verdicts
--------

One ``make signoff`` in one piece from a clean checkout of commit 077cadf
(flow, constraint and sign-off files those of the released commit), with an
empty ``build/`` under ``/var/cache``, an empty HOME and the default settings
(``THREADS`` = 8, detailed route 14, sign-off 11 jobs), on this machine's 15
cores; a second build of another checkout ran beside it from its tree stage
on:

- Every stage from synthesis: 2 h 43 min 42 s to ``7_eco`` (placement 24 min,
  tree 16, global route 14, detailed route 45, parasitics 11, ECO 52), sign-off
  and own checks 47 min 54 s; 3 h 36 min 48 s in all.
- ``7_eco.odb``, ``7_eco.v`` and ``7_eco.def`` are byte-equal to the release
  build's, as are ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``,
  ``5_2_route.odb`` and ``6_final.odb``. The GDS files differ in bytes (the
  stream carries its write time); ``1_synth.v`` differs only in the checkout path of its source attributes.
- Whole sign-off run: SIGNOFF PASS, 29 checks pass, ``record`` among them
  (every figure compared with ``runs/signoff.csv``, run 6); not applicable:
  lock (no locked limits beside a clean checkout), frozen, rebuilt, levels,
  faults. Of sign-off's 97 figures only the RTL simulation time differs from
  run 6 (2.499 s against 2.225 s).
- Own checks: util, scan, xcheck, hold-reports, views and check-views,
  hold-share pass, each with run 6's figures; clock-report fails with run 6's
  figures (5 items over the limits). ``make signoff`` ends in failure on it.
- Every figure of the README's targets table for release 1.0 stands.

Earlier runs of the release build:

- ``make signoff`` (clean checkout of commit 5c8bb6c, every stage from
  synthesis): stopped at its sign-off step with SIGNOFF ERROR (``--release``
  with ``--record`` refused). Sign-off run 5 of that database: SIGNOFF FAIL
  (drc, slack, electrical), each fixed at its cause.
- ``make eco`` again with the fixes, then ``make signoff
  SIGNOFF_FLAGS=--record`` in the same checkout at commit a798d22 (no stage
  rebuilt): sign-off run 6 SIGNOFF PASS; own checks: every one passes but
  ``clock-report``, so ``make signoff`` ends in failure.
- ``signoff run signoff/duffel_mpr.toml --release -D flow=build/relflow -j 11
  --out build/signoff_release`` at commit be85472, from a working checkout
  beside the locked limits, ``build/relflow`` a link to the release build's
  flow folder (lock compared, record compared with run 6): SIGNOFF PASS: 30 checks pass (lock and record among them), 4 not
  applicable (frozen, rebuilt, levels, faults); excerpts in
  ``runs/signoff-release-1.0.rst``.

Figures against the targets
---------------------------

The README's targets table holds them, each naming run 6 or the own checks of
its ``make signoff``. In short:

- Met: output interval 16 cycles with 64 taps; latency 46 cycles; epoch to
  taps at most 655 cycles; bench, gate-level, coverage, mutants; rtl and equiv;
  die area; starting utilization 47.84 %; setup +0.442 ns at ss; hold +0.062
  ns at ff in both modes; hold cells 0.05 %; electrical, antenna, DRC, LVS, IR
  (0.043 %); 8 chains at 3.10 % with flush; views within 4.3 ps of flat
  timing; crossing pairs 0.378 ns.
- Not met: clock insertion delay at ss (3.756 to 4.085 ns against 3.5 ns in
  every domain); scan_clk skew at ss (0.632 ns against 0.6 ns).

Hand-off views
--------------

- Built: GDS, LEF abstract, netlist, Liberty (max and min) and SPEF per
  corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), SDC for func and shift
  per corner, under ``build/flow/handoff/``, one OpenROAD session per corner.
- Rebuild: ``make views check-views HANDOFF_ODB=build/flow/7_eco.odb`` after
  ``make eco`` (or ``make signoff``); no view is committed.
- View check: LEF pass; setup at ss +4.3 ps, hold at tt +2.2 ps and at ff
  +1.4 ps worst model minus flat (bound 20 ps).

Open, with reasons
------------------

- Clock insertion delay at ss and scan_clk skew at ss: the tree's depth and
  root path (root mux, two balance cells on clk_ref and clk_host, trunk
  inverters); cause and next change in ``runs/clock-insertion.rst``.
- Congestion map check misses by 0.02 points on met4: the router's total is
  taken before the post-antenna repair.
- Mutant survivors 11, 20 and 28 (28's proof undecided); rtl proof with 384
  of 47,577 points on random cycles.
- ``LANES`` = 3 not placed or timed.
- SRAM timing and power are estimates (typical-only view, 10 % derate).
