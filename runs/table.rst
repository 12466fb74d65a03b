Runs
========================  =========  =======  ===========  ========  ==========  ========  ===  ============================
run                       stage      cells    WNS (ns)     TNS (ns)  hold (ns)   overflow  DRC  record
========================  =========  =======  ===========  ========  ==========  ========  ===  ============================
stock adder map           placed     52,114   -9.856       -2,930.7  0.06        --        --   placement-stock-mapping
stock map, timing-driven  placement  52,114   --           --        --          --        --   placement-repair-runtime
delay mapping (13d2bdf)   placed     108,852  -1.141       -1.141    0.06        --        --   placement-engine-stall
delay mapping (13d2bdf)   tree       108,852  see record   --        --          --        --   first-clock-tree
delay mapping (eec05dc)   placed     108,506  +1.151       0.000     0.06        --        --   placed-design
tree builder (c64b4eb)    routed     108,496  +0.470 (so)  0.000     0.029 (so)  0         0    first-whole-signoff
uniform tree (b6e0530)    tree       108,496  +0.31 (fl)   0.000     0.05 (fl)   --        --   uniform-clock-tree
uniform tree (b6e0530)    groute     108,496  +0.04 (fl)   0.000     0.06 (fl)   0         --   routed-design
uniform tree (b6e0530)    routed     108,496  +0.201 (so)  0.000     0.038 (so)  0         0    routed-design, signoff-run-2
closure (3c25584)         placed     108,112  +6.011 (fl)  0.000     0.106 (fl)  --        --   closure-layout
closure (3c25584)         tree       108,112  +0.09 (fl)   0.000     0.05 (fl)   --        --   closure-layout, clock-insertion
closure (3c25584)         groute     108,112  +0.12 (fl)   0.000     0.06 (fl)   0         --   closure-layout
closure (3c25584)         routed     108,112  +0.312 (so)  0.000     0.036 (so)  0         0    closure-layout, signoff-run-3
closure ECO (e30ac28)     eco        108,112  +0.312 (so)  0.000     0.036 (so)  --        0    closure-layout, signoff-run-4
release (5c8bb6c)         tree       108,280  +0.50 (fl)   0.000     0.05 (fl)   --        --   release-build
release (5c8bb6c)         groute     108,280  +0.16 (fl)   0.000     0.05 (fl)   0         --   release-build
release ECO (5c8bb6c)     eco        108,280  -3.660 (so)  -3.660    0.062 (so)  --        0    release-build, signoff-run-5
release ECO (a798d22)     eco        108,280  +0.442 (so)  0.000     0.062 (so)  --        0    release-build, signoff-run-6
tree calib. (e5f8c8c)     tree       108,280  +0.48 (fl)   0.000     0.06 (fl)   --        --   clock-insertion
tree calib. (e5f8c8c)     groute     108,280  +0.17 (fl)   0.000     0.06 (fl)   0         --   clock-insertion
tree calib. (e5f8c8c)     eco        108,280  +0.430 (so)  0.000     0.060 (so)  --        0    clock-insertion, signoff-run-7
two top cells (564aa23)   tree       108,280  +0.42 (fl)   0.000     0.05 (fl)   --        --   clock-insertion
two top cells (564aa23)   groute     108,280  +0.16 (fl)   0.000     0.06 (fl)   0         --   clock-insertion
two top cells (564aa23)   eco        108,280  +0.321 (so)  0.000     0.064 (so)  --        0    clock-insertion, signoff-run-8
lockup taps (47b2852)     tree       108,280  +0.54 (fl)   0.000     0.07 (fl)   --        --   clock-insertion
lockup taps (47b2852)     groute     108,280  +0.17 (fl)   0.000     0.08 (fl)   0         --   clock-insertion
lockup taps (47b2852)     eco        108,280  see record   --        --          --        0    clock-insertion, signoff-run-9
long-net ECO (cf7515e)    eco        108,280  +0.491 (so)  0.000     0.065 (so)  --        0    signoff-run-10
release 1.2 (dbf56ec)     placed     108,280  +6.114 (fl)  0.000     0.341 (fl)  --        --   release-1.2-build
1.2 tree 5 (e67ed40)      tree       108,280  +0.59 (fl)   0.000     0.10 (fl)   --        --   release-1.2-build
1.2 tree 5 (e67ed40)      groute     108,280  +0.10 (fl)   0.000     0.10 (fl)   0         --   release-1.2-build
1.2 tree 6 (1dbfb4d)      tree       108,280  see record   --        --          --        --   release-1.2-build
1.2 tree 5 (2573d7c)      routed     108,280  see record   --        --          0         --   release-1.2-build
1.2 ECO (71ba793)         eco        108,280  +0.490 (so)  0.000     0.083 (so)  --        0    release-1.2, signoff-run-11
mends (f6c121c)           eco        107,677  -2.490 (so)  -2.490    0.061 (so)  0         0    signoff-run-12
chain ends (d119404)      eco        107,677  +0.414 (so)  0.000     0.071 (so)  0         0    signoff-run-13
split trunk (9d74867)     eco        107,677  +0.340 (so)  0.000     0.058 (so)  0         0    signoff-run-14
release 1.3 (8603528)     eco        107,677  +0.337 (so)  0.000     0.058 (so)  0         0    release-1.3, signoff-run-15
========================  =========  =======  ===========  ========  ==========  ========  ===  ============================

(so): sign-off's figure, extracted wires, worst over modes and corners (hold at
ff_n40C_1v95). (fl): the flow's own report in its combined mode at its slow
and fast corners, estimated wires, clocks propagated. Overflow is the global
router's total; DRC is the detailed router's count after antenna repair.

The two-top-cells rows are a tree change taken back after run 8 (its lockups'
falling edge put clk_smp and scan_clk skew over 0.6 ns). The lockup-taps eco
row: sign-off run 9, FAIL on one slew pin; its record was written before the
run ended and gives no slack table. The long-net ECO row: the same
``6_final`` with the ECO of commit cf7515e, sign-off run 10, SIGNOFF PASS.
Cells: the synthesised netlist's count (sign-off's ``synth_cells``).

Areas: 2.69 mm2 (stock adder map) and 2.81 mm2 (delay mapping), macros
included. The second row was stopped in repair; it decided the scan_en tree.
