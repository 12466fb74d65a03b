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

The table at the end of this record holds them (the README's targets table
while release 1.1 was the signed-off release), each naming run 10 or the own
checks of its ``make signoff``. In short:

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

Targets table of release 1.1
----------------------------

Runs: run 10 = whole sign-off run 10 of the run-10 build's ECO database; own
checks = the project's own checks of the same ``make signoff``.

.. code-block:: text

   | target | limit | result | run |
   |---|---|---|---|
   | output interval, all 64 taps live | 16 cycles, 64 taps | 16 cycles, 64 taps | run 10, `goals` |
   | input to output latency, zero delay | at most 48 cycles | 46 cycles | run 10, `goals` |
   | epoch strobe to every new tap | at most 1,400 cycles | at most 655 cycles | run 10, `goals` |
   | bench runs bit-exact with the model | all runs | 18 of 18 items | run 10, `bench` |
   | gate-level runs, synthesised and final netlist | 3 random starts and all ones | 24 of 24 items | run 10, `gatesim` |
   | coverage, lines and branches | 90 % | 99.41 % lines, 98.02 % branches | run 10, `coverage` |
   | mutants, all and control | 85 % of 30, 70 % of 20 | 27 of 30, 20 of 20 | run 10, `mutants` |
   | cells in the synthesised netlist | corrected plan 108,300; sign-off ceiling 114,000 | 108,280 (105,640 without buffers and ties) | run 10, `size` |
   | final netlist against the RTL | proved | 7 of 7 items (15,649 of 16,033 next states proved, the rest in 64 random runs) | run 10, `rtl` |
   | final netlist equal to the synthesised one | proved | 6 of 6 items | run 10, `equiv` |
   | die area (locked goal) | 6,432,600 to 6,432,800 um2 | 6,432,698 um2 | run 10, `goals` |
   | starting utilization | 45 to 48 % | 47.84 % | own checks, `make util` |
   | setup, every mode and corner | met | worst +0.491 ns (func, ss); tt +3.393, ff +4.355; shift +8.421 at ss | run 10, `slack` |
   | hold at ss, tt, ff, both modes | met | func: ss +0.447, tt +0.157, ff +0.068 ns; shift: ss +0.433, tt +0.154, ff +0.065 ns | run 10, `slack` |
   | hold cells | under 8 % of standard-cell area | 25 cells, 260.2 um2 of 1,023,228 um2, 0.03 %; tt hold +0.157 ns (func), +0.154 ns (shift) | own checks, `make hold-share` |
   | clock-pin slew at tt, port-register skew | 150 ps; sign-off's bound | pass: 147.92 ps at tt; port skew at most 0.190 ns (scan_clk, limit 1.2) and 0.104 ns (clk_host, limit 0.5) | run 10, `clocks` |
   | slew, capacitance, fanout, port buffers | Liberty and 0.75 ns; a buffer at each port | pass: 0 pins over at every corner and mode | run 10, `electrical` |
   | clock insertion delay per domain | at most 3.5 ns | met in every domain at every corner: ss scan_clk 3.119 ns, clk_smp 2.895, clk_host 2.680, clk_ref 2.538; tt at most 1.794; ff at most 1.190 | own checks, `make clock-report` |
   | clock skew per domain | at most 0.6 ns | met: ss scan_clk 0.570 ns, clk_smp 0.376, clk_host 0.345, clk_ref 0.222; at most 0.367 at tt, 0.260 at ff | own checks, `make clock-report` |
   | clk_ref to clk_smp crossing pairs | at most 0.6 ns | 0.156 ns at ss (17 pairs; paths to scan data inputs and lockups left out) | own checks, `make clock-report` |
   | global route | no overflow | no overflow; 23.37 % of met1 to met4 resources | run-10 build (run 9's stage), `5_1_grt` log |
   | detailed route, DRC, LVS | clean | 0 router violations, 4,424,250 um of wire, met5 none; DRC 0 markers; LVS pass | run 10, `routing`, `drc`, `lvs` |
   | antenna | clean | pass: 0 nets | run 10, `antenna` |
   | static IR drop | 3 % per rail | 0.031 % (vccd1, 0.55 mV) and 0.043 % (vssd1, 0.766 mV), static, ideal supplies at the met5 pins | run 10, `ir` |
   | power | reported | 196.7 mW at tt, func, workload run (SRAMs 64.0 mW) | run 10, `power` |
   | scan chains on the final database | 8, within 5 %, flush passes | 8 chains, 3.10 %, 7 lockups; flush passes all 8 chains on the ECO netlist; report and flush fail on a broken chain | own checks, `make scan` |
   | four-state check | no unknown control output | XCHECK PASS, 2,000 cycles | own checks, `make xcheck` |
   | hand-off views against flat timing | within 20 ps | worst model minus flat +7.6 ps (setup, ss), +4.0 ps (hold, tt), +2.5 ps (hold, ff); LEF pass | own checks, `make check-views` |
   | hold endpoints under 0.1 ns | reported | 0 at ss and tt; 2 (func) and 4 (shift) at ff, none below zero | own checks, `make hold-reports` |

clk_ref to clk_smp paths (integration notes of release 1.2)
-----------------------------------------------------------

Kept from the integration notes while release 1.2 was the release layout.

*Release 1.1* (commit 0d01c89, no window in its SDC): the clk_ref to clk_smp
paths per corner, in ns. Mean
arrivals and pair skew come from release 1.1's clock report (17 pairs; paths to
scan data inputs and lockups left out). Slacks come from ``find_timing_paths
-from [get_clocks clk_ref] -to [get_clocks clk_smp]`` (OpenROAD 26Q2, one
thread) on sign-off run 10's database of ``7_eco`` in mode ``func``, with the
libraries, SPEF and effective SDC of sign-off run 10 per corner; 18 paths per
corner. The epoch crossing has 17 endpoints (epoch/strobe_seen and
epoch/strobe_epoch). The 18th path starts at the scan lockup latch
scan_lockup_6_2 on clk_ref and ends at the scan input of
lanes[3].lane_unit/product_i[1][17]. scan_en = 0 deselects it in function, but
it is timed all the same.

.. list-table::
   :header-rows: 1

   * - corner
     - clk_ref mean
     - clk_smp mean
     - worst pair skew
     - epoch crossing setup slack
     - epoch crossing hold slack
     - lockup path hold slack
   * - ss_100C_1v60
     - 2.520
     - 2.711
     - 0.156
     - 9.324
     - 0.447
     - 0.592
   * - tt_025C_1v80
     - 1.414
     - 1.526
     - 0.110
     - 10.631
     - 0.157
     - 0.273
   * - ff_n40C_1v95
     - 0.933
     - 1.010
     - 0.079
     - 11.103
     - 0.068
     - 0.165

A phase offset between the two pins moves these slacks one for one. A clk_ref
edge that reaches its pin before the clk_smp edge uses up hold slack, and one
that comes after it uses up setup slack. With release 1.1's layout the chip top
must keep the clk_ref edge at the pin within 0.068 ns before and 9.324 ns after
the clk_smp edge, including the PLL's own phase error and the routing of both
clocks to the block. The early bound is epoch/strobe_seen at ff, the block's
worst hold path in ``func``; the worst epoch/strobe_epoch bit allows 0.223 ns
and the lockup path 0.165 ns. The late bound is epoch/strobe_epoch[11] at ss.
Release 1.0's layout allowed 0.310 ns early: its clk_ref tree came 0.1 ns after
clk_smp's at ff, release 1.1's 0.08 ns before it.
