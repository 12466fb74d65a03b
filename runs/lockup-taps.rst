Lockup taps after release 1.2
=============================

What was run
------------

- Sign-off run 12's clock report: the five lockups behind clock gates, each
  on a gate copy of its own (sdlclkp_1 at every size the ECO tried), opened
  0.15 to 0.33 ns after the clk_smp registers' mean of 2.940 ns at ss on
  sign-off's extraction, and set scan_clk's skew at 0.609 ns
  (``runs/signoff-run-12.rst``).
- Tree-stage trial of commit ee3b76c (lockups behind gates moved to the
  gate's clock input, a clkbuf leaf buffer beside each lockup on the
  level-4 output two inverting stages above its nearest level-2 cell), the
  tree step's own sizing at ss on the placement estimate: clk_smp_lockup_0
  +0.38 ns and clk_smp_lockup_1 +0.26 ns at clkbuf_1, clk_smp_lockup_2
  -0.01 ns (register mean 2.961 ns). Stopped to try the next item.
- Layout of commit d119404 (the same, with each lockup buffer beside the
  level-3 cell whose input it taps, driving 199 to 316 um of wire to its
  lockup): clkbuf_16 at every one, +0.16 to +0.62 ns (mean 2.939 ns). This is
  the tree of the layout of sign-off run 13.
- Probe on run 12's tree-stage database (``4_cts`` of commit f6c121c),
  placement estimate at ss, the tree's clock wire scale, one OpenROAD session
  with 4 threads; offsets from the clk_smp registers' mean (2.766 ns on this
  estimate). Each option replaced the lockup's driver by a new cell beside
  the lockup:

======================  =========  ===============  ================  ==================
lockup                  run 12     A: clkbuf on     B: inverter on    C: buffer on
                        gate copy  level-4 output   level-3 output    level-5 input
======================  =========  ===============  ================  ==================
scan_lockup_6_1         +0.230     +0.093 (_1)      +0.589 (inv_4)    -0.401 (dlybuf s50)
scan_lockup_7_0         +0.253     +0.137 (_1)      +0.599 (inv_4)    -0.387 (dlybuf s50)
scan_lockup_2_0         +0.259     +0.116 (_1)      +0.650 (inv_4)    -0.420 (dlybuf s50)
scan_lockup_6_0         +0.093     +0.083 (_1)      --                --
======================  =========  ===============  ================  ==================

Reading
-------

- A lockup opens on the falling source edge, which the tree's inverting
  levels carry slower than the rising one; every tap on a level-4 output
  lands after the registers' mean.
- At the same place a clkbuf_1 leaf buffer opens the lockup 0.12 to 0.14 ns
  earlier than a sdlclkp_1 gate copy; larger buffers are later (their input
  load on the tap net).
- A level-5 input is 0.4 ns too early even with the slowest delay buffer, and
  it is the trunk's output net: a stub from it to a lockup 1,400 um away
  would load the top cells' input, whose slew already bounds the trunk.
- Option B (the opposite polarity one level lower, through an inverter) is
  the latest of all.
- Commit d119404's placement (buffer beside the tap) came 0.24 ns later than
  option A's (commit ee3b76c) at the latest lockup of the same placement. The
  layout of sign-off run 13 carries it: the finding came with its tree stage
  at the lockup sizing, and a second tree stage did not fit the time left.
  Option A on that layout is not run.

Tree-stage clock report of that layout
--------------------------------------

``scripts/clock_report.tcl`` on its ``4_cts`` with the placement estimate,
4 threads (a report of the tree stage; the own check runs on sign-off's
extraction of ``7_eco``):

=========  ===========  ========  ==================  ==================  ========
clock      corner       mean      latest rising       latest falling      skew
=========  ===========  ========  ==================  ==================  ========
clk_smp    ss           2.983     3.283               3.712 (6 lockups)   0.898
clk_ref    ss           3.132     3.155               2.778               0.377
clk_host   ss           2.938     3.051               2.655               0.396
scan_clk   ss           3.214     3.515               3.925 (8 lockups)   1.037
clk_smp    tt           1.725     1.898               2.235               0.625
scan_clk   tt           1.857     2.031               2.343               0.670
=========  ===========  ========  ==================  ==================  ========

- Six limits are over: insertion at ss (clk_smp, scan_clk) and skew at ss
  and tt (clk_smp, scan_clk). The lockups set four of them.
- Without its lockups scan_clk reads 3.515 ns latest and 0.626 ns of skew at
  ss on this estimate (run 12's tree-stage estimate: 3.438 ns and 0.565 ns);
  clk_ref's mean is 0.149 ns after clk_smp's (the balance step left it
  0.179 ns over its target).
